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

The design is not signed off, and no level passes. The slice's floorplan
landed at commit 9be0128 routes with 2,637 router violations, and it has not
yet been taken to GDS. The whole sign-off runs of this session ran on the
earlier layouts: the slice of commit 59bd850 (6,936 violations) and the top
built on it at commit ccf1ead. Neither run ended (`runs/signoff_second.rst`).
The RTL is frozen at commit 538a02c (`doc/plan.rst`, section RTL freeze).
Every open item is listed in `signoff/pending`, and the records in `runs/`
name each run.

| target | limit | measured | run |
|---|---|---|---|
| tokens a cycle: token_cycles x lanes | at most 2,304 | 36.00 x 64 = 2,304 | testbench `test=workload` |
| lanes per slice | 64 to 128 | 64 | `runs/slice_synth_first.rst` |
| slice setup at SS, func | 0 ps | -34.3 ps, 3 of 59,834 ends (sign-off on the 59bd850 layout, a route with shorts) | `runs/signoff_second.rst` |
| slice hold at FF, both modes | 0 ps | met (same runs) | `runs/signoff_second.rst` |
| slice static drop | 1.0% | VDD 1.30%, VSS 1.43% (same layout) | `runs/signoff_second.rst` |
| slice setup at placement | -45 ps aim | -239.8 ps on the landed floorplan, -81.6 ps on the earlier one; +8.2 ps after the global route's repair, estimate | `runs/slice_route_second.rst` |
| slice routing, M1 to M6 | no router violation | 2,637 violations (landed floorplan, run v14) | `runs/slice_route_second.rst` |
| top setup at SS / hold at FF | 0 ps | -15.9 / -14.4 ps, func (sign-off on the ccf1ead layout) | `runs/signoff_second.rst` |
| top static drop | 2.0% | VDD 0.85%, VSS 0.79%, estimate (sign-off `--only ir`) | `runs/signoff_second.rst` |
| top clock slew at TT | 60 ps | 246 ps on 40 pins beside the slices' clock pins | `runs/signoff_second.rst` |
| flat timing, both levels, func | 0 ps | setup -34.4 ps at SS, hold -40.6 ps at FF, estimate | `runs/top_route_first.rst` |
| slice cells (synthesis) | 150,000 | 103,420 | `runs/slice_route_first.rst` |
| spine cells (synthesis) | 56,000 | 36,980 | `runs/top_route_first.rst` |
| slice outline and starting utilization | 2:3, 62% | 170.64 x 255.96 um core, 62.2% | `scripts/check_floorplan.py` |
| top routing, M1 to M7, M8 and M9 for supplies | no router violation | 0 violations | `runs/top_route_first.rst` |
| scan chains | at most 500 (slice 450) flops | slice 64 of 431 to 432; top 284, spine 109 to 484; all shift clean | `runs/own_checks_first.rst`, `make scan-shift` on run v14 |
| channel between slices | at most 12 um | 2.136 um | `doc/floorplan.rst` |
| SLVT share | at most 35% | 15.15% of 114,721 cells, placed slice of run v14 | `make slvt-share` |
| idle power | at most 15% of full load | 0.7% of 88.7 mW at TT, routed slice with its clock tree, estimate (layout with shorts) | `runs/own_checks_first.rst` |
| equivalence, last netlist to RTL | proved | routed slice of run v14 in 51 s; routed top 18 s | `make equiv` |
| bench coverage | 90% lines and branches | slice 99.01% and 98.11%; top passes sign-off's coverage check | `runs/bench_survivors.rst`, `runs/signoff_second.rst` |
| mutants, slice / top | 85% and 70% | 30 of 30 and 17 of 20 / 23 of 30 and 20 of 20 | `runs/top_mutants_second.rst` |
| gate simulation, top | every run | 24 of 24 (sign-off) | `runs/top_gatesim.rst`, `runs/signoff_second.rst` |
| broadcast latency | at most 5 cycles | 4 cycles from each SRAM read | `doc/schedule.rst`, spine unit bench |

The picture shows the slice routed on the landed floorplan (run v14), drawn
by `flow/common/save_route_image.tcl`.

## State

Closed: the specification (`doc/interface.rst`), the bit-exact reference
model, the RTL of every unit at full size and its freeze, the top-level
testbench (12 runs at both levels), the four-state reset check, constraints
by mode, synthesis, floorplans, scan insertion and stitching at both levels,
clock trees, routes and GDS at both levels (the slice's merged into the
top's), equivalence of both routed netlists, the own checks (scan shift
through every chain, SLVT share, idle power, flat timing), and the top's
gate simulation.

Open: the slice's route keeps 2,637 router violations on the landed
floorplan, in the score array and at three banks' pins, and the earlier
layout's 477 shorts fail LVS; the landed floorplan costs placed slack (the
flow's repair recovers it by its estimates); slice setup misses by 34 ps on
three ends of the score tree, whose pipelined RTL waits on branch wt-rtl
for a floorplan that routes it; the slice's static drop is over its share;
at the top, the slices' clock pins hang on an unbuffered trunk (clock and
pin slews, hold), and the scan ports lack buffers; the top's mutant
check catches 23 of 30; no whole sign-off run has ended. `signoff/pending`
lists each item with its figure.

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
