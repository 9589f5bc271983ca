# PRAWN-MLA

PRAWN-MLA is the decode-attention engine of one 16-head group of an LLM
accelerator, built in ASAP7 for 1.11 GHz (901 ps) at SS, 0.63 V, 100 C. It
scores block-scaled FP4/FP8 latent tokens against block INT8 queries, keeps an
online softmax, accumulates the weighted latents in FP32, normalizes them and
multiplies them by streamed FP8 up-projection weights. Four hardened head
slices (`prawn_slice`, mirrored about the spine) sit around a flat spine
(`prawn_mla`) that takes in the stream, quantizes the queries, buffers the
tiles and broadcasts them. The engine holds 59 SRAMs and about 450,000 cells
after synthesis. A late change (the sink logit, SINK[h]) is built as an ECO
of the closed slice (`prawn_slice_eco`, `prawn_mla_eco`).

![routed top](doc/images/prawn_mla_route.png)

**Status: release 1.0 is in progress.** The release run (`make signoff`
with `SIGNOFF_RECORD=1`, from an empty `build/`) started on commit 1ed7dce
on 2026-12-25 and continues, on the same commit, from its first unfinished
step in the next working sessions; `runs/release_1_0.rst` records each step.
Its first session built both builds and signed off the slice again:
SIGNOFF PASS for `prawn_slice`, with the figures of `slice_rec`. Until it
ends, the other figures below come from the whole runs with `--record` of
the same layouts (`slice_rec`, `top_rec`; layouts of commits 0557f80 and
5e1cca8) and from partial runs of the late change on the ECO stage of
commit 1ed7dce. The top
passes every check but the static drop and the mutant bar, both 'tool:'
rows, so it is not signed off: its verdict stays SIGNOFF OPEN on the drop
row although the project's stand-in for that check passes.

## Targets and results

Power and static drop rest on the typical-only SRAM and register-file models
and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release run (1ed7dce), `slice_rec` |
| sign-off, top | SIGNOFF PASS | fails the static drop alone (a 'tool:' row), mutants open on theirs | `top_rec` |
| sign-off, late change's slice | SIGNOFF PASS | every check but lock and levels passes across partial runs on the fixed ECO stage (frozen 12 of 12); the release run's whole run is pending | `so_eco_part2`, `so_eco_pwr`, `so_eco_rest`, `so_eco_rest2` |
| sign-off, late change's top | SIGNOFF PASS | slack, clocks, electrical, bench, coverage pass; mutants 24 of 30 (a 'tool:' row); whole run pending | `so_mlaeco_tim`, `so_mlaeco_fn` |
| tokens a cycle: token_cycles x lanes | at most 2,304 | 36 x 64 = 2,304 | bench, `slice_rec` |
| slice setup at SS / hold at FF | 0 ps | +2.9 ps / +4.4 ps | `slice_rec` |
| top setup at SS / hold at FF | 0 ps | +28.6 ps / +3.5 ps | `top_rec` |
| late change's slice setup / hold | 0 ps | +2.6 ps / +2.9 ps | `so_eco_part2` |
| flat timing, both levels, SS and FF, func and shift | 0 ps | setup +4.5 ps, hold +6.7 ps | `make flat-timing` on top_k |
| slice static drop | 1.5% | VDD 1.39%, VSS 1.30% | `slice_rec` |
| top static drop | 1.5% | sign-off command 3.99% / 2.80% at the slices (its block model); stand-in 1.386% / 1.372% with the slices' current spread over their strap crossings; 2.005% / 2.636% with it placed by the slice's current map | `top_rec`, `make ir-standin` |
| clock slew, late change's slice | 60 ps at TT | 38.5 ps | `so_eco_part2` |
| slice die area | at most 44,604 um2 | 44,603 um2 | `slice_rec` |
| top die area | at most 241,417 um2 | 241,416.8 um2 (465.696 x 518.4 um) | `top_rec` |
| LVS, DRC, routing, clocks, electrical | clean | all pass at both levels | `slice_rec`, `top_rec` |
| slices' clock against the spine's registers | 20 ps (own) | 8.0 to 15.8 ps at SS and FF | `make clock-skew-prawn_mla` on top_k |
| SLVT share, whole engine | at most 35% | 6.94% of 563,564 cells | `make engine-slvt` |
| idle power, whole engine | at most 15% of full load | 1.2% (4.68 of 378.0 mW at TT), from earlier layouts; the release run repeats it on both builds | `make engine-power` |
| scan chains | at most 500 flops | slice 431 to 432 (479 with the late change), top 109 to 484; shift passes through every chain | `make scan-shift` |
| mutants, top | 85% | 23 of 30 (76.7%), row `prawn_mla:mutants` | `top_rec` |
| hold buffers, slice | under 3,000 (aim) | 8,770 | `runs/slice_route_fourth.rst` |

## Closed and open

Closed: the slice signs off; the top passes every check but the static drop
and the mutant bar, both 'tool:' rows; the slices' clock branches at the top
are drawn to one length; flat timing passes across both levels; the late
change's clock gates are one for each enable, each driving its registers
through clock buffers of its own, and its slice passes clock slew, timing,
power, drop and the frozen check; the top's drop has a stand-in check of
its own (`make ir-standin`), which passes with the slices' current spread
over their strap crossings.

Open (each in `signoff/pending` with its figure and cause):

* the release run, in progress on commit 1ed7dce;
* top static drop in the sign-off command's block model (`prawn_mla:ir`,
  `prawn_mla_eco:ir`, 'tool:'); the stand-in with the slice's own current
  map reads 2.005% / 2.636% (`frozen_ir_standin_map`, `eco_ir_standin_map`);
* top mutants, 23 and 24 of 30, survivors argued to change no output
  (`prawn_mla:mutants`, `prawn_mla_eco:mutants`, 'tool:');
* the project's own equivalence run of the routed slice is undecided
  (`slice_equiv`); the release run gives it its full hour from the reset;
  sign-off's equivalence check passes;
* 8,770 slice hold buffers against the aim of 3,000 (kept for this release).

## Building

The flow needs the sign-off command `signoff` (the project's sign-off: only
its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, Yosys, KLayout, Python 3 with numpy, scipy and
pytest, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` names with their versions and the steps each runs.
`build/` should be a link to an empty folder outside the checkout.

| command | what it does |
|---|---|
| `scripts/ci.sh` | the test command: model and script tests, reset check, function and mutants at both levels, the flow through detailed routing and the slice's closure ECO, setup at SS and hold at FF on the slice's ECO layout and the top's routed layout, equivalence, early sign-off, floorplan and scan rules |
| `make signoff` | both builds, the sign-off command on `prawn_slice`, `prawn_mla`, `prawn_slice_eco` and `prawn_mla_eco` one at a time, the own checks on both builds and `make handoff`; `build/signoff/steps.log` lists every step; a run of the same commit continues from its first unfinished step, `SIGNOFF_UNTIL` (seconds since the epoch) or `build/signoff/stop` ends it between steps |
| `make prawn_slice-final`, `make prawn_mla-final` | one level to GDS with its closure ECO |
| `make prawn_slice_eco-final prawn_mla_eco-final` | the late change's ECO layouts |
| `make ir-standin NAME=prawn_mla` | the top's static drop with each slice fed at its strap crossings, from a sign-off run's drop check |
| `make handoff` | the hand-off of both builds (`build/handoff`, `doc/integration.rst`) |
| `signoff run signoff/NAME.toml` | one whole sign-off run |

Documents: `doc/interface.rst` (ports, registers, SINK[h]), `doc/plan.rst`,
`doc/floorplan.rst`, `doc/budgets.rst`, `doc/clocking.rst`,
`doc/integration.rst`, `doc/design_review.rst`; `runs/` holds a record of
every run that decided something.
