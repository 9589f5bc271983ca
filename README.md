# PRAWN-MLA

PRAWN-MLA is the decode-attention engine of one 16-head group of an LLM
accelerator, built in ASAP7 for 1.11 GHz (901 ps) at SS, 0.63 V, 100 C. It
scores block-scaled FP4/FP8 latent tokens against block INT8 queries, keeps an
online softmax, accumulates the weighted latents in FP32, normalizes them and
multiplies them by streamed FP8 up-projection weights. Four hardened head
slices (`prawn_slice`, mirrored about the spine) sit around a flat spine
(`prawn_mla`) that takes in the stream, quantizes the queries, buffers the
tiles and broadcasts them. The engine holds 59 SRAMs and about 450,000 cells
after synthesis.

![routed top](doc/images/prawn_mla_route.png)

**Status: not signed off.** No level has a SIGNOFF PASS, and neither has
the late change's ECO build. The layouts below were built by the flow of commit 0557f80, and
each figure names its run. The slice's last whole
sign-off run (`slice_whole_5`, on the closed layout of
`runs/slice_route_fourth.rst`) passes every check but two: setup at SS on
one of 59,834 ends, by 1.5 ps, and the static drop on VDD (1.39% against
1.3%). With the closure ECO's margins corrected (commit 0557f80) the slice
meets setup and hold in a partial run (`slice_p6`), so of its own checks
only the static drop remains; the runs are in `runs/signoff_sixth.rst`. Whole runs
with `--record` were started on those layouts and did not end, so
`runs/signoff.csv` has no rows, and `make signoff` as a whole was not run
from a clean checkout. `signoff/pending` lists every open item with its
figure and cause.

## Targets and results

Each figure names the run that made it; `runs/README.rst` lists the runs and
`runs/signoff_sixth.rst` holds the sign-off runs of the closed layouts.
Power and static drop rest on the typical-only SRAM and register-file models
and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| tokens a cycle: token_cycles x lanes | at most 2,304 | 36 x 64 = 2,304 | sign-off bench, `slice_whole_5` |
| slice setup at SS, both modes | 0 ps | +2.9 ps; -1.5 ps on 1 of 59,834 ends before the ECO's margin fix | `slice_p6`; `slice_whole_5` |
| slice hold, both modes | 0 ps | +4.4 ps | `slice_p6` |
| slice routing, M1 to M6 | no router violation | 0 by the router, routing check passed | landing checks of 7089b24, `slice_whole_5` |
| slice LVS and DRC | clean | clean | `slice_whole_5` |
| slice clock slew at TT, pin slews | 60 ps, 0.32 ns | clocks and electrical checks passed | `slice_whole_5` |
| slice static drop | 1.3% | VDD 1.39%, VSS 1.30% (1.3016%), estimate | `slice_whole_5` |
| slice die area | at most 44,604 um2 | 44,603 um2 | `slice_whole_5` |
| slice hold buffers | under 3,000 (aim) | 8,770 (13,420 before) | `runs/slice_route_fourth.rst`, run d |
| top setup at SS / hold, both modes | 0 ps | slack check passes, hold +5.5 ps at FF (setup +27.1 ps on the flow's extraction); -1.2 ps of hold at one SRAM input before the ECO's margin fix | `top_p7`; `top_whole_5` |
| top LVS, routing, clocks, electrical | clean | 0 router violations; LVS and electrical pass; clocks pass on the top of the same flow before the margin fix | landing checks; `top_p7`; `top_whole_5` |
| top static drop | 1.7% | VDD 1.35%, VSS 1.08%, estimate | `top_whole_5` (stopped run, on the slice of `slice_d2_slack`) |
| top die area | at most 241,417 um2 | 465.696 x 518.4 um, the outline at RTL freeze; sign-off's goals check did not run at the top | `doc/floorplan.rst` |
| flat timing, both levels, SS and FF, func and shift | 0 ps | setup +4.5 ps, hold +7.6 ps, at the input ports too | `make flat-timing` on the layouts of `slice_p6` |
| clock arrival of the slices against the spine's mean | 20 ps (own) | SS within 11.8 ps; FF 22.0 ps at u_slice_2 | `make clock-skew-prawn_mla`, layouts of `slice_whole_5` |
| port-register skew in the slice | 30 ps (own) | +15.5 ps at SS, -17.8 ps at FF | `make clock-skew-prawn_slice` |
| SLVT share, whole engine | at most 35% | 7.19% of 563,977 cells | `make engine-slvt`, layouts of `slice_whole_5` |
| idle power, whole engine | at most 15% of full load | 1.2% (4.68 of 378.0 mW at TT), estimate, on the layouts before the fourth route round | `make engine-power`, `runs/own_checks_second.rst` |
| scan chains | at most 500 flops | slice 64 of 431 to 432 (482 with the late change), top 284 of 109 to 484; shift passes through every chain | `make scan-shift`, `make routed-floorplan-LEVEL` |
| channel between slices | at most 12 um | 2.136 um | `make routed-floorplan-prawn_mla` |
| cells after synthesis | plan | slice 103,420, spine 36,944 (`doc/plan.rst`, Planned size) | `slice_whole_5`, `top_whole_4` |
| bench, coverage, gate simulation, mutants (slice) | every run, 90%, 85% | 15 of 15 runs, coverage passed, 24 of 24, mutants passed | `slice_whole_5` |
| mutants (top) | 85% | 23 of 30 (76.7%); the proof of the seven survivors does not run at this size | `runs/top_mutants_third.rst` |
| four-state reset check | no unknown after reset | passes | `scripts/xcheck_reset.sh`, landing checks |

## Closed and open

Closed:

* the specification, the bit-exact reference model, the RTL of every unit at
  full size and its freeze, the testbench (12 runs at each level), the
  four-state reset check, constraints by mode, synthesis and equivalence;
* the slice's route: the scan chains, which had zigzagged over the die and
  made 28% of its wire, run in a serpentine and are stitched again on the
  tree's leaves, and the router ends with 0 violations where it left 2,156
  to 2,652 (`runs/slice_route_fourth.rst`); with it the slice's shorts, DRC
  markers, clock and pin slews are gone (`slice_whole_5`);
* the closure ECO at both levels, part of each level's default build, on the
  flow's own extraction (`make prawn_slice-eco`, `make prawn_mla-eco`); the
  slice meets setup (+2.9 ps) and hold (+4.4 ps) in sign-off's slack check
  (`slice_p6`);
* the top on the views of the routed and extracted slice; flat timing with
  the top's own port reference, whose input-port hold misses are gone
  (`runs/flat_timing_reference.rst`);
* the own checks on the routed layouts: scan shift through every chain,
  floorplan rules, channels, SLVT share, clock skew, hold buffers by class;
* the locked limits of this revision: the static drop split 1.3/1.7% and
  the die-area goals.

Open, each in `signoff/pending` with its figure and cause:

* slice static drop 1.39% on VDD against 1.3%, at the clock leaf buffers in
  the middle of the slice; a grid with twice the M5 straps routed with
  violations at the banks' pins and was not kept (`prawn_slice:ir`);
* the slices' clock arrival at FF, up to 2 ps over the own 20 ps limit
  against the spine's mean (`engine_clock_skew`);
* 8,770 hold buffers in the slice against the aim of 3,000
  (`runs/slice_route_fourth.rst`, Hold buffers);
* the project's own equivalence run of the routed slice ends undecided,
  while sign-off's equiv check passes (`slice_equiv`);
* the top's mutant bar, 23 of 30 with seven survivors that no output shows
  and the check's proof does not try at this size (`prawn_mla:mutants`,
  a 'tool:' row);
* the top's level check waits for a passing slice (`prawn_mla:levels`), and
  the top's DRC check has not run on the current layouts (`prawn_mla:drc`);
* no row in `runs/signoff.csv`: the whole runs with `--record` did not end
  (`prawn_slice:record`, `prawn_mla:record`).

## Late change: sink logit

SINK[h] (register 0x140 + 4h) is a programmed FP32 sink logit per head that
enters the softmax's running maximum and denominator (`doc/interface.rst`,
Sink logit). Its reset value, minus infinity, leaves every output as the
frozen design gives it. The change is a patch of the slice's softmax unit
(`eco/rtl.patch`), with the model and testbench patches beside it, applied
to copies by make, so the frozen RTL, scripts and databases stay as they
are. Its review is in `doc/design_review.rst` (rows C12 to C19).

| item | result | run |
|---|---|---|
| model with the sink, frozen cases bit for bit | 71 tests pass | `make eco-model`, `runs/sink_bench.rst` |
| testbench on the patched RTL, sink cases through the AHB port in all four slices | 13 of 13 runs pass | `make eco-bench`, `runs/sink_bench.rst` |
| ECO on the closed slice: new flops, chains, router | 137 flops joined 7 chains (longest 482), 2,488 new cells placed in the softmax fence with no other cell moved, 0 router violations | `make prawn_slice_eco-final`, `runs/slice_eco_stage.rst` |
| ECO netlist against the patched RTL | equivalent | `make prawn_slice_eco-equiv` |
| ECO slice timing on the flow's extraction | setup +4.9 ps, hold +5.2 ps, no slew miss | same build |
| sign-off of the ECO slice | lock, frozen (12 of 12), slack (setup +3.0 ps, hold +4.8 ps), electrical and LVS pass; the other checks were not run | `slice_eco6`, `slice_eco7` (`runs/signoff_sixth.rst`) |
| sign-off of the ECO top | not run on this build; on the earlier build the top read the ECO views' 63.3 ps longer period, written on estimates, which the views now avoid | `runs/slice_eco_stage.rst` |

The ECO build is not signed off: no whole sign-off run of `prawn_slice_eco`
or `prawn_mla_eco` has been made, and the frozen slice it starts from is
not signed off either. The hand-off views of both builds come from `make
handoff`.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | ports, streams, arithmetic, registers (SINK[h] included), resets, slice boundary |
| `doc/plan.rst` | structure, throughput, planned size, memories, clocking, floorplan, late change and its ECO |
| `doc/schedule.rst` | tile-buffer cycle schedule at 64 and 128 lanes |
| `doc/slice_pipeline.rst` | slice back-end latencies and tile budget |
| `doc/clocking.rst` | clocks, reset chains and lengths, register bridge, crossings |
| `doc/budgets.rst` | slice port budgets for the four placements, slice outline |
| `doc/floorplan.rst` | top floorplan, pins, power grid, bump sources |
| `doc/integration.rst` | integration notes: ports, pins, supplies, clocks, scan, views |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Yosys, KLayout, Python 3 with numpy and
pytest, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` names with their versions and the steps each runs.
`build/` should be a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `scripts/ci.sh` | the test command: model, reset check, function and mutants at both levels, the flow through detailed routing, equivalence of the routed netlists, early sign-off, floorplan and scan rules, scan shift, SLVT share |
| `make synth`, `make floorplan`, `make place` | the flow stages at every level (`LEVEL=prawn_slice` or `LEVEL=prawn_mla` for one) |
| `make prawn_slice-final`, `make prawn_mla-final` | the frozen databases: each level to GDS (`build/LEVEL/final/`), with the closure ECO on the routed database (`make prawn_slice-eco`, `make prawn_mla-eco`) |
| `make prawn_slice-views SLICE_VIEW_DB=../eco/6_final.odb SLICE_VIEW_SPEF=../eco/6_final.spef` | the closed slice's LEF and Liberty views, one corner a session |
| `make prawn_slice_eco-final prawn_slice_eco-views prawn_slice_eco-equiv prawn_mla_eco-final` | the late change's ECO databases, views and proof (`build/prawn_slice_eco`, `build/prawn_mla_eco`) |
| `make eco-model`, `make eco-bench` | the late change's model tests and testbench on the patched copies |
| `make handoff` | the hand-off views of the frozen and the ECO design (`build/handoff`) |
| `make equiv`, `make scan-shift`, `make slvt-share`, `make engine-power`, `make engine-slvt`, `make flat-timing`, `make routed-floorplan-LEVEL`, `make clock-skew-LEVEL`, `make hold-classes` | equivalence and the own checks |
| `python3 -m pytest model -q` | the reference model's self-test |
| `scripts/xcheck_reset.sh` | four-state reset simulation (`--early` must fail) |
| `signoff run signoff/prawn_slice.toml` | the whole sign-off of the slice (`prawn_mla`, `prawn_slice_eco` and `prawn_mla_eco` likewise) |
| `make signoff` | every level from RTL to GDS, the sign-off command at each level one after the other, and the own checks (`scripts/signoff_all.sh`) |
