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

**Status: commit 11a505c is the design; release 1.0 is not made.** Commit
db569e3 mended a stop of the engine when a short T segment followed the
previous pass's W segment at once (a pass's first key tile now waits until
no weight row of the passes before it is outstanding), so the top was laid
out again. The slice did not change. On the layouts of commit 11a505c the
slice signs off (SIGNOFF PASS). The top passes every check but the static
drop and the mutant bar, both 'tool:' rows, so its verdict is SIGNOFF OPEN
(whole runs `slice_fix` and `top_fix`, `runs/signoff_eighth.rst`). The late
change's configurations have had no whole run on these layouts. Their
figures below come from a partial run on the late change's top of 11a505c
and from partial runs on the layouts of commit 1ed7dce, whose late change's
slice was built by the same ECO stage on the same frozen slice (the same
flow figures, setup +4.9 ps and hold +5.1 ps). The release run of commit
1ed7dce stopped after its first session (`runs/release_1_0.rst`).

## Targets and results

Power and static drop rest on the typical-only SRAM and register-file models
and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `slice_fix` |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, DRC and the level check among them; open on the static drop and the mutants, both 'tool:' rows | `top_fix` |
| sign-off, late change's slice | SIGNOFF PASS | every check but lock and levels passes across partial runs on the same slice layout; no whole run yet | `so_eco_part2`, `so_eco_pwr`, `so_eco_rest`, `so_eco_rest2` (1ed7dce) |
| sign-off, late change's top | SIGNOFF PASS | no whole run yet; on the top of 11a505c slack (+50.5 ps / +6.6 ps), clocks (slew 43.7 ps), electrical, bench and coverage pass; mutants were 24 of 30 on the top before the mend (a 'tool:' row) | partial runs, `runs/signoff_eighth.rst`; `so_mlaeco_fn` (1ed7dce) |
| tokens a cycle: token_cycles x lanes | at most 2,304 | 36 x 64 = 2,304 | bench, `slice_fix` |
| slice setup at SS / hold at FF | 0 ps | +2.9 ps / +4.4 ps | `slice_fix` |
| top setup at SS / hold at FF | 0 ps | +50.5 ps / +6.6 ps | `top_fix` |
| late change's slice setup / hold | 0 ps | +2.6 ps / +2.9 ps | `so_eco_part2` |
| flat timing, both levels, SS and FF, func and shift | 0 ps | setup +4.5 ps, hold +8.2 ps (late change +4.7 ps, +5.2 ps) | `make flat-timing`, layouts of 11a505c |
| slice static drop | 1.5% | VDD 1.39%, VSS 1.30% | `slice_fix` |
| top static drop | 1.5% | sign-off command 3.99% / 2.80% at the slices (its block model); stand-in 1.231% / 1.592% with the slices' current spread over their strap crossings, VSS over at a spine clock buffer at the die's centre; 2.006% / 2.636% with it placed by the slice's current map | `top_fix`, `make ir-standin` on `top_fix` |
| clock slew, late change's slice | 60 ps at TT | 38.5 ps | `so_eco_part2` |
| slice die area | at most 44,604 um2 | 44,603 um2 | `slice_fix` |
| top die area | at most 241,417 um2 | 241,416.8 um2 (465.696 x 518.4 um) | `top_fix` |
| LVS, DRC, routing, clocks, electrical | clean | all pass at both levels | `slice_fix`, `top_fix` |
| slices' clock against the spine's registers | 20 ps (own) | within 5.7 ps of the spine's mean at SS and FF | `make clock-skew-prawn_mla`, layouts of 11a505c |
| SLVT share, whole engine | at most 35% | 7.07% of 563,561 cells (late change 7.12%) | `make engine-slvt`, layouts of 11a505c |
| idle power, whole engine | at most 15% of full load | 1.4% (4.45 of 318.6 mW at TT, standard cells) | `make engine-power`, layouts of 11a505c |
| scan chains | at most 500 flops | slice 431 to 432 (479 with the late change), top 109 to 484; shift passes through every chain | `make scan-shift`, layouts of 11a505c |
| mutants, top | 85% | 23 of 30 (76.7%), row `prawn_mla:mutants` | `top_fix` |
| hold buffers, slice | under 3,000 (aim) | 8,770 | `runs/slice_route_fourth.rst` |

## Closed and open

Closed: the engine no longer stops when a short T segment follows the
previous pass's W segment at once (bench test `short_pass`, which fails on
the RTL before the mend); the slice signs off; the top passes every check
but the static drop and the mutant bar, both 'tool:' rows; flat timing
passes across both levels; CI judges setup and hold on the routed layouts
of both levels and fails the slice's equivalence step on a difference; the
late change's clock gates are one for each enable, and its slice passes
clock slew, timing, power, drop and the frozen check in partial runs; the
top's drop has a stand-in check of its own (`make ir-standin`).

Open (each in `signoff/pending` with its figure and cause, but the first):

* whole sign-off runs of the late change's slice and top on the layouts of
  commit 11a505c, and release 1.0;
* top static drop in the sign-off command's block model (`prawn_mla:ir`,
  `prawn_mla_eco:ir`, 'tool:'); the stand-in with the slice's own current
  map reads 2.006% / 2.636% (`frozen_ir_standin_map`, `eco_ir_standin_map`),
  and with it spread evenly 1.592% on VSS at the spine's clock buffer
  `clkbuf_2_1_0_clk` at the die's centre (`frozen_ir_standin`,
  `eco_ir_standin`), a miss of the design that needs a new top layout;
* top mutants, 23 and 24 of 30, survivors argued to change no output
  (`prawn_mla:mutants`, `prawn_mla_eco:mutants`, 'tool:');
* the project's own equivalence run of the closed slice ends undecided
  (`slice_equiv`, INCONCLUSIVE after 42 minutes from the reset); sign-off's
  equivalence check passes;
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
