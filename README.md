# PRAWN-MLA

PRAWN-MLA is the decode-attention engine of one 16-head group of an LLM
accelerator, built in ASAP7 for 1.11 GHz (901 ps) at SS, 0.63 V, 100 C. It
scores block-scaled FP4/FP8 latent tokens against block INT8 queries, keeps an
online softmax, accumulates the weighted latents in FP32, normalizes them and
multiplies them by streamed FP8 up-projection weights. Four hardened head
slices (`prawn_slice`, mirrored about the spine) sit around a flat spine
(`prawn_mla`) that takes in the stream, quantizes the queries, buffers the
tiles and broadcasts them. The engine holds 59 SRAMs.

![placed top](doc/images/prawn_mla_place.png)

## Targets and results

Figures come from the runs named in `runs/` on commit FIGURES_COMMIT. The
design is not signed off: no level has had a whole sign-off run yet, and every
open item is listed in `signoff/pending`.

TARGETS_TABLE

## State

STATE_TEXT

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
the ASAP7 platform, Verilator, Yosys, Python 3 with numpy and pytest, and the
synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names with their versions. `build/` should be a link to a
folder outside the checkout.

| command | what it does |
|---|---|
| `scripts/ci.sh` | the test command: model self-test, function at both levels, flow through placement, early sign-off, floorplan rules |
| `make synth`, `make floorplan`, `make place` | the flow stages at every level (`LEVEL=prawn_slice` or `LEVEL=prawn_mla` for one) |
| `python3 -m pytest model -q` | the reference model's self-test |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench cases from the model |
| `scripts/xcheck_reset.sh` | four-state reset simulation (`--early` must fail) |
| `signoff run signoff/prawn_mla.toml --only design,bench` | the testbench on the RTL |
