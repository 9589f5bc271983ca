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

The design is not signed off. Both levels have been taken to GDS once, and
a whole sign-off run was started at each level; neither had ended when these
figures were taken, and no level passes (`runs/signoff_first.rst`). Every open
item is listed in `signoff/pending`. The slice's layout and sign-off figures
come from commit 6908576, the top's layout from commit af3f713, and the
records in `runs/` name each run.

| target | limit | measured | run |
|---|---|---|---|
| tokens a cycle: token_cycles x lanes | at most 2,304 | 36.00 x 64 = 2,304 | testbench `test=workload` |
| lanes per slice | 64 to 128 | 64 | `runs/slice_synth_first.rst` |
| slice setup at SS, func | 0 ps | -34.3 ps, 3 of 59,834 ends (sign-off, on a route with shorts) | `runs/signoff_first.rst` |
| slice static drop | 1.0% | VDD 1.30%, VSS 1.43% (sign-off) | `runs/signoff_first.rst` |
| slice hold at FF, both modes | 0 ps | met (sign-off) | `runs/signoff_first.rst` |
| slice setup at placement | -45 ps aim | -81.6 ps | `runs/slice_route_first.rst`, run E |
| top setup at SS / hold at FF | 0 ps | +4.3 / -23.9 ps after the global route's repair, estimate | `runs/top_route_first.rst` |
| flat timing, both levels, func | 0 ps | setup -34.4 ps at SS, hold -40.6 ps at FF, estimate | `runs/top_route_first.rst` |
| slice cells (synthesis) | 150,000 | 103,420 | `runs/slice_route_first.rst` |
| spine cells (synthesis) | 56,000 | 36,980 | `runs/top_route_first.rst` |
| slice outline and starting utilization | 2:3, 62% | 170.64 x 255.96 um core, 62.2% | `scripts/check_floorplan.py` |
| slice routing, M1 to M6 | no router violation | 6,936 violations | `runs/slice_route_first.rst` |
| top routing, M1 to M7, M8 and M9 for supplies | no router violation | 0 violations | `runs/top_route_first.rst` |
| scan chains | at most 500 (slice 450) flops | slice 64 of 431 to 432; top 284, spine 109 to 484; all shift clean | `runs/own_checks_first.rst`, `runs/top_route_first.rst` |
| channel between slices | at most 12 um | 2.136 um | `doc/floorplan.rst` |
| SLVT share | at most 35% | 11.17% of 137,615 cells, routed slice | `make slvt-share` |
| idle power | at most 15% of full load | 0.7% of 88.7 mW at TT, routed slice with its clock tree, estimate (layout with shorts) | `make idle-power` on the routed slice |
| equivalence, last netlist to RTL | proved | routed slice 57 s, routed top 18 s | `make equiv` |
| bench coverage, slice | 90% lines and branches | 99.01% and 98.11% | `runs/bench_survivors.rst` |
| mutants, slice / top | 85% and 70% | 30 of 30 and 17 of 20 / 23 of 30 and 20 of 20 | `runs/top_mutants_second.rst` |
| broadcast latency | at most 5 cycles | 4 cycles from each SRAM read | `doc/schedule.rst`, spine unit bench |

## State

Closed: the specification (`doc/interface.rst`), the bit-exact reference
model, the RTL of every unit at full size, the top-level testbench (12 runs
at both levels), the four-state reset check, constraints by mode, synthesis,
floorplans, scan insertion and stitching at both levels, clock trees, routes
and GDS at both levels (the slice's merged into the top's), equivalence of
both routed netlists, and the own checks (scan shift through every chain,
SLVT share, idle power, flat timing).

Open: the slice's route keeps 6,936 router violations and 477 shorts, so its
sign-off fails on LVS and its timing rests on a faulty layout; slice setup
misses by 34 ps on three ends, scan-input slews and the static drop are over
their limits; the top's sign-off ran with a constraint error (fixed since)
and shows 44 shorts; the top's mutant check catches 23 of 30, and its seven
survivors are argued equivalent but not proved; flat timing misses in the
spine's port paths; RTL freeze
is not declared. `signoff/pending` lists each item with its figure.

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
