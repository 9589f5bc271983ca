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

@@STATUS@@

## Targets and results

Each figure names the run that made it; `runs/README.rst` lists the runs and
`runs/signoff_sixth.rst` holds the sign-off runs of the closed layouts.
Power and static drop rest on the typical-only SRAM and register-file models
and are estimates.

@@TABLE@@

## Closed and open

@@STATE@@

## Late change: sink logit

SINK[h] (register 0x140 + 4h) is a programmed FP32 sink logit per head that
enters the softmax's running maximum and denominator (`doc/interface.rst`,
Sink logit). Its reset value, minus infinity, leaves every output as the
frozen design gives it. The change is a patch of the slice's softmax unit
(`eco/rtl.patch`), with the model and testbench patches beside it, applied
to copies by make, so the frozen RTL, scripts and databases stay as they
are. Its review is in `doc/design_review.rst` (rows C12 to C19).

@@LATE@@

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
