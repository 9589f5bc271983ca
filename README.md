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

**Status: the layouts of commit 365f11e are the design; release 1.0 is
not made.** Every figure below comes from those layouts (records
`runs/signoff_tenth.rst` for the tops, `runs/signoff_ninth.rst` and
`runs/signoff_eighth.rst` for the slices, whose layouts did not change).
Both slices sign off: the frozen slice (`slice_fix`, on a layout whose DEF,
GDS and netlist are byte for byte those of this build) and the late
change's slice (`slice_eco_fix`). Both tops pass every check but the static
drop and the mutant bar, both 'tool:' rows, so their verdict is SIGNOFF OPEN
(`top_order`, `top_eco_order`). The project's own stand-in for the top's
drop passes (0.906% on VDD, 0.929% on VSS), and so does the own check of the
slices' clock against the spine's. One own clock check of the late
change's slice misses its budget and is listed (below).

## Targets and results

Power and static drop rest on the typical-only SRAM and register-file models
and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `slice_fix` |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, DRC and the level check among them; open on the static drop and the mutants, both 'tool:' rows | `top_order` |
| sign-off, late change's slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `slice_eco_fix` |
| sign-off, late change's top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the frozen check, DRC and the level check among them; open on the static drop and the mutants, both 'tool:' rows | `top_eco_order` |
| tokens a cycle: token_cycles x lanes | at most 2,304 | 36 x 64 = 2,304 | bench, `top_order` |
| slice setup at SS / hold at FF | 0 ps | +2.9 ps / +4.4 ps (late change +2.6 ps / +2.9 ps) | `slice_fix`, `slice_eco_fix` |
| top setup at SS / hold at FF | 0 ps | +20.4 ps / +7.8 ps (late change the same) | `top_order`, `top_eco_order` |
| flat timing, both levels, SS and FF, func and shift | 0 ps | setup +4.5 ps, hold +8.4 ps (late change +4.7 ps, +5.2 ps) | `make flat-timing` |
| slice static drop | 1.5% | VDD 1.39%, VSS 1.30% (late change the same) | `slice_fix`, `slice_eco_fix` |
| top static drop | 1.5% | stand-in 0.906% / 0.929% with the slices' current spread over their strap crossings (late change 0.907% / 0.931%); 2.006% / 2.636% with it placed by the slice's current map; the sign-off command reads 3.99% / 2.80% at the slices (its block model) | `make ir-standin` on `top_order`, `top_eco_order` |
| clock slew, late change's slice | 60 ps at TT | 38.5 ps | `slice_eco_fix` |
| slice die area | at most 44,604 um2 | 44,603 um2 | `slice_fix` |
| top die area | at most 241,417 um2 | 241,416.8 um2 (465.696 x 518.4 um) | `top_order` |
| LVS, DRC, routing, clocks, electrical | clean | all pass at both levels, both builds | the four whole runs |
| slices' clock against the spine's registers | 20 ps (own) | -10.3 ps at SS, -7.7 ps at FF (u_slice_3); late change -8.6 ps at SS, -6.9 ps at FF | `make clock-skew-prawn_mla` |
| slice port registers against the mean | 30 ps (own) | +15.5 ps / -17.8 ps; late change +34.9 ps at SS, listed | `make clock-skew-prawn_slice` |
| SLVT share, whole engine | at most 35% | 7.01% of 563,602 cells (late change 7.06%) | `make engine-slvt` |
| idle power, whole engine | at most 15% of full load | 1.4% (4.44 of 318.5 mW at TT, standard cells; late change 1.4%, 4.52 of 319.4 mW) | `make engine-power` |
| scan chains | at most 500 flops | slice 431 to 432 (479 with the late change), top 109 to 484; shift passes through every chain | `make scan-shift` |
| mutants, top | 85% | 23 of 30 (76.7%; late change 24 of 30), rows `prawn_mla:mutants`, `prawn_mla_eco:mutants` | `top_order`, `top_eco_order` |
| hold buffers, slice | under 3,000 (aim) | 8,770 | `runs/slice_route_fourth.rst` |

## Closed and open

Closed: the slice signs off in both builds; both tops pass every check but
the static drop and the mutant bar, both 'tool:' rows; the top's drop
stand-in is within the top's 1.5% on both nets, with the spine's large
clock cells set where their rails meet the M5 stripes
(`flow/prawn_mla/clock_spread.tcl`); the slices' registers lie within 10.3
ps of the spine's mean (own 20 ps), with the slices' clock branches balanced
after that move; flat timing passes across both levels;
the engine no longer stops when a short T segment follows the previous
pass's W segment at once (bench test `short_pass`); CI judges setup and hold
on the routed layouts of both levels and fails the slice's equivalence step
on a difference.

Open (each in `signoff/pending` with its figure and cause):

* top static drop in the sign-off command's block model (`prawn_mla:ir`,
  `prawn_mla_eco:ir`, 'tool:'); the stand-in with the slice's own current
  map reads 2.006% / 2.636% where the slices' bank rows meet at the die's
  centre (`frozen_ir_standin_map`, `eco_ir_standin_map`);
* the late change's slice has a port register 34.9 ps after the mean at SS
  against the own 30 ps (`eco_clock_slice`); sign-off's port-skew check
  passes;
* top mutants, 23 and 24 of 30, survivors argued to change no output
  (`prawn_mla:mutants`, `prawn_mla_eco:mutants`, 'tool:');
* the project's own equivalence run of the closed slice ends undecided
  (`slice_equiv`, INCONCLUSIVE after 42 minutes from the reset); sign-off's
  equivalence check passes;
* release 1.0 (`make signoff` as one run on one commit) is not made;
* CI's top route-timing step, on the routed top before its closure ECO,
  meets hold at FF by only +0.1 ps (a weakness of that step, not of the
  signed layout);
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
