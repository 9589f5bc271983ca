# PRAWN-MLA

PRAWN-MLA is the decode-attention engine of one 16-head group of an LLM
accelerator, built in ASAP7 for 1.11 GHz (901 ps) at SS, 0.63 V, 100 C. It
scores block-scaled FP4/FP8 latent tokens against block INT8 queries, keeps an
online softmax, accumulates the weighted latents in FP32, normalizes them and
multiplies them by streamed FP8 up-projection weights. Four hardened head
slices (`prawn_slice`, mirrored about the spine) sit around a flat spine
(`prawn_mla`) that takes in the stream, quantizes the queries, buffers the
tiles and broadcasts them. The engine holds 59 SRAMs.

![routed slice](doc/images/prawn_slice_route.png)

## Targets and results

The design is not signed off, and no level passes. One whole sign-off run
has now ended at each level (`runs/signoff_third.rst`): the slice of commit
488a5a8 (run `slice_whole_4`: 20 checks pass, and routing, DRC, clocks,
LVS, slack, electrical and static drop remain, all but the drop and the
slack tracing back to the router's violations in the score array's band and
at three banks' pins), and the top of commit ffb6101 built on that slice
(run `top_whole_4`: 21 checks pass, LVS and hold among them; one setup end,
clock and pin slews, the mutant bar, the slices' DRC markers and the level
check remain). The RTL is frozen at commit 538a02c (`doc/plan.rst`, section
RTL freeze), with one change since, whose reason was a sign-off report.
Every open item is listed in `signoff/pending`, and the records in `runs/`
name each run. Figures below come from the runs named, on the commits
above unless a row says otherwise.

The flow changed after those runs, and the changes were judged by partial
sign-off runs only (`runs/signoff_third.rst`): each SRAM and register-file
clock pin gets a buffer of its own, both levels buffer every port after the
tree, the top balances the slices' clocks at both corners, and the tree
builder no longer copies clock gates (with copies, the project's own
equivalence run ended undecided). A slice and top built with all but the
last change passed the slice's clocks check, met the top's setup and missed
its hold by 0.8 ps on one input, brought the top's clock slew from 263 to
90.5 ps, and left the top's pin slews at the slices' scan outputs; the slice's
setup in the score tree moves between -11 and -28 ps from one route to the
next. Commit fd40061 then buffered each output port whose buffer lay far
from its pin, had the slice's slew repair aim 20% under the limit and fed
far SRAM clock buffers at the top from beside their leaf (in effect only
from 4d9745e, which mends how the feed finds its load). Partial runs on
that flow (`runs/signoff_fourth.rst`) passed the slice's slack check (all
36 items) and the top's electrical check, cut the slice's router count to
2,156 and its shorts to 200, passed the slice's clocks check, and left the
slice's scan-input slews, a 34.3 ps setup miss behind hold buffers at the
top and hold misses of 8.5 ps at tile-buffer SRAM inputs. With the fix of
4d9745e the top passed its clocks check, met setup and missed hold at FF by
5.4 ps on 3 such inputs. Partial runs on the flow of 45a39a0
(`runs/signoff_fifth.rst`), with setup repair at the slice's placement,
passed every timing item of the slice (setup +5.4 ps, hold +6.3 ps) and
the top's electrical and clocks checks; the top missed hold at FF by 3.4 ps
on four quantizer scan inputs, and after the top's new ECO stage
(`make prawn_mla-eco`, commit 2888ec2) it passed every timing item (setup
+46.5 ps, hold +9.8 ps). No whole run has been made on the layouts of the
current commit.

Placed setup slack at SS, the aim of about -45 ps before the clock tree, is
met at both levels in the landing checks of commit 45a39a0. Since commit
2cb80e9 the slice's placement repairs setup on its estimates before and
after legalization (`runs/slice_place_repair.rst`), and the slice places at
+20.7 ps (TNS 0) on the frozen RTL, against -239.0 ps before, when placed
timing was read ahead of any setup repair and showed mostly synthesis's
sizes; its router count went from 2,156 to 2,652 on that one layout. The
top places at +22.9 ps on that slice's views; commit 95ad7e0 bars RVT
buffers from the top's placement (-59.3 ps before, with the synthesis
derate of 1.10 that a074ae4 gives the top). A fourth RTL round, with the
FP32 adder and multiplier restructured and proved equivalent, is held on
branch rtl6 (`runs/slice_rtl_timing_fourth.rst`).

| target | limit | measured | run |
|---|---|---|---|
| tokens a cycle: token_cycles x lanes | at most 2,304 | 36.00 x 64 = 2,304 | testbench `test=workload` |
| lanes per slice | 64 to 128 | 64 | `runs/slice_synth_first.rst` |
| slice setup at SS, func | 0 ps | -11.3 ps on 3 of 59,834 ends (score carry-save tree); met on the flow of fd40061; +5.4 ps on the flow of 45a39a0 | `slice_whole_4`; `slice_s1_check`; `slice_p1_check` |
| slice hold, both modes | 0 ps | -4.7 ps at SS, -0.9 ps at FF, one input register each; met on the flow of fd40061; +6.3 ps at FF on the flow of 45a39a0 | `slice_whole_4`; `slice_s1_check`; `slice_p1_check` |
| slice routing, M1 to M6 | no router violation | 2,637 by the router, 3,002 by sign-off's count; 2,156 and 2,423 on the flow of fd40061; 2,652 by the router on the flow of 2cb80e9, 2,451 after its ECO | `slice_whole_4`; `slice_s1_check`; landing checks; `runs/signoff_fifth.rst` |
| slice LVS | no short or open | 274 shorts, no open; 200 shorts on the flow of fd40061 | `slice_whole_4`; `slice_s1_check` |
| slice clock slew at TT | 60 ps | 141.9 ps on 162 of 27,601 pins, at leaves that also drive bank clock pins; clocks check passed on the flow of fd40061 | `slice_whole_4`; `slice_s1_check` |
| slice static drop | 1.3% | VDD 1.52%, VSS 1.27% | `slice_whole_4` |
| slice setup at placement | -45 ps aim | +20.7 ps, TNS 0, with setup repair at placement since 2cb80e9; -239.0 ps before, ahead of any setup repair | `runs/slice_place_repair.rst` (run G); landing checks of 45a39a0 |
| top setup at placement | -45 ps aim | +22.9 ps, TNS 0, on the slice of 2cb80e9 (+24.2 ps on the slice before it); RVT buffers barred at the top since 95ad7e0, -59.3 ps before | `runs/slice_place_repair.rst`; `runs/slice_rtl_timing_fourth.rst`, section Top; landing checks |
| top setup at SS / hold, both modes | 0 ps | -29.4 ps on one end / met (+0.6 ps); met / -5.4 ps at FF on 3 SRAM inputs on the flow of 4d9745e; +46.5 ps / +9.8 ps with the ECO on the flow of 45a39a0 | `top_whole_4`; `top_t4_check`; `top_p2_check` |
| top LVS and routing | clean | clean, no router violation | `top_whole_4` |
| top static drop | 1.7% | VDD 1.25%, VSS 1.11%, estimate | `top_whole_4` |
| top clock slew at TT / port skew | 60 ps / 45 ps | 263 ps on 31 of 13,155 pins / 114 ps at one register; clocks check passed on the flows of 4d9745e and 45a39a0 | `top_whole_4`; `top_t4_check`; `top_p1_check` |
| flat timing, both levels | 0 ps | setup met; hold met between registers, -8.0 ps at FF (func) and -6.0 ps at FF (shift) from the top's input ports; -53.8 ps setup in the earlier run | `runs/signoff_fifth.rst`; `runs/signoff_third.rst` (`make flat-timing`) |
| slice cells (synthesis) | 150,000 | 103,408 | `slice_whole_4` |
| spine cells (synthesis) | 56,000 | 36,944 | `top_whole_4` |
| slice outline and starting utilization | 2:3, 62% | 170.64 x 255.96 um core, 62.2%; 69.9% routed | `scripts/check_floorplan.py`, `slice_whole_4` |
| scan chains | at most 500 (slice 450) flops | slice 64 of 431 to 432; top 284, spine 109 to 484; all shift clean | `runs/own_checks_first.rst`, `make scan-shift` |
| channel between slices | at most 12 um | 2.136 um | `doc/floorplan.rst` |
| SLVT share | at most 35% | 7.28% of 118,696 cells, placed slice of 2cb80e9; 15.15% of 114,721, placed slice of run v14 | `make slvt-share`, landing checks |
| power at TT, workload | (estimate) | slice 190.8 mW, top 104.4 mW without the slices' cells, estimates | `slice_whole_4`, `top_whole_4` |
| idle power | at most 15% of full load | 0.7% of 88.7 mW at TT, routed slice with its clock tree, estimate (layout with shorts) | `runs/own_checks_first.rst` |
| equivalence, last netlist to RTL | proved | sign-off's equiv passes at both levels | `slice_whole_4`, `top_whole_4` |
| bench coverage | 90% lines and branches | slice 99.0% and 98.1%; top 99.3% and 98.8% | `slice_whole_4`, `top_whole_4` |
| mutants, slice / top | 85% and 70% | 100% and 85% / 73.3% and 100% | `slice_whole_4`, `top_whole_4` |
| gate simulation | every run | 24 of 24 at each level | `slice_whole_4`, `top_whole_4` |
| broadcast latency | at most 5 cycles | 4 cycles from each SRAM read | `doc/schedule.rst`, spine unit bench |

The picture shows the slice routed on the landed floorplan (run v14), drawn
by `flow/common/save_route_image.tcl`.

## State

Closed: the specification (`doc/interface.rst`), the bit-exact reference
model, the RTL of every unit at full size and its freeze, the top-level
testbench (12 runs at both levels), the four-state reset check, constraints
by mode, synthesis, floorplans, scan insertion and stitching at both levels,
clock trees (the top's with a buffered, balanced branch to each slice),
routes and GDS at both levels (the slice's merged into the top's), one whole
sign-off run at each level, the top's LVS, routing, hold, static drop,
crossings and register comparison, and the own checks (scan shift through
every chain, SLVT share, idle power, flat timing).

Open: the slice's route keeps 2,156 to 2,652 router violations, in the score
array's band, where the input registers' hold buffers crowd one column, and
at three banks' pins; they leave shorts, DRC markers, slow clock and scan
edges there, and the trials of `runs/slice_route_third.rst` moved the count
only within its spread. The slice's setup missed by 11 ps in the score tree
in its whole run and was met in the partial runs on fd40061 and 45a39a0;
119 of its pins keep slews over the limit (25 after the slice's ECO stage),
and its static drop is over its share. At the top, the whole run's setup miss, slow clock edges and hold
misses were met in partial runs since 4d9745e (hold with the ECO stage of
2888ec2), and the mutant check catches 22 of 30. Flat timing misses hold
only from the top's input ports, by up to 8 ps. The level check waits for
a passing slice. `signoff/pending` lists each item with its figure.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | ports, streams, arithmetic, registers, resets, slice boundary |
| `doc/plan.rst` | structure, throughput, memories, clocking, floorplan, late change |
| `doc/schedule.rst` | tile-buffer cycle schedule at 64 and 128 lanes |
| `doc/slice_pipeline.rst` | slice back-end latencies and tile budget |
| `doc/clocking.rst` | clocks, reset chains and lengths, register bridge, crossings |
| `doc/budgets.rst` | slice port budgets for the four placements, slice outline |
| `doc/floorplan.rst` | top floorplan, pins, power grid, bump sources |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Yosys, KLayout, Python 3 with numpy and
pytest, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` names with their versions and steps. `build/` should
be a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `scripts/ci.sh` | the test command: model, reset check, function and mutants at both levels, the flow through detailed routing, equivalence of the routed netlists, early sign-off, floorplan and scan rules, scan shift, SLVT share |
| `make synth`, `make floorplan`, `make place` | the flow stages at every level (`LEVEL=prawn_slice` or `LEVEL=prawn_mla` for one) |
| `make prawn_slice-final`, `make prawn_mla-final` | each level to GDS (`build/LEVEL/final/`) |
| `make prawn_slice-views SLICE_VIEW_DB=6_final.odb` | the slice's LEF and Liberty views for the top, one corner a session |
| `make equiv`, `make scan-shift`, `make slvt-share`, `make idle-power`, `make flat-timing` | equivalence and the own checks |
| `python3 -m pytest model -q` | the reference model's self-test |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench cases from the model |
| `scripts/xcheck_reset.sh` | four-state reset simulation (`--early` must fail) |
| `signoff run signoff/prawn_slice.toml` | the whole sign-off of the slice (`signoff/prawn_mla.toml` for the top) |
| `make signoff` | every level from RTL to GDS, the sign-off command at each level one after the other, and the own checks (`scripts/signoff_all.sh`); its steps were run one by one for the figures above, the target as a whole was not run |
| `make prawn_slice-eco SLICE_ECO_SPEF=...` | ECO on the routed slice with sign-off's extracted parasitics (`flow/common/eco.tcl`), then fill and GDS |
