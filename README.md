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

The design is not signed off. No level has had a whole sign-off run yet,
and every open item is listed in `signoff/pending`. The testbench figures
come from `signoff run ... --only lock,design,bench` on commit adcf2fd, the
slice figures from the run `slice_place_lanes64` on commit f92ba8f, and the
top figures from the runs in `runs/top_place.rst`, which used estimated slice
views.

| target | limit | measured | run |
|---|---|---|---|
| tokens a cycle: token_cycles x lanes | at most 2,304 | 36.00 x 64 = 2,304 | testbench `test=workload` |
| lanes per slice | 64 to 128 | 64 | set from the first synthesis (`runs/slice_synth_first.rst`) |
| main clock at SS, setup, slice | 901 ps | -120.0 ps at placement (aim -45 ps) | `slice_place_lanes64` |
| main clock at SS, setup, top | 901 ps | -44 ps at placement, estimate | `top_place` |
| hold at FF | 8 ps uncertainty | not run | |
| slice cells | 150,000 | 103,461 | `slice_synth_lanes64` |
| spine cells | 56,000 | 36,897 | `top_place` |
| slice outline and starting utilization | 2:3, 62% | 170.64 x 255.96 um core, 62.1% | `slice_place_lanes64` |
| slice scan chains | at most 450 flops | 64 chains of 428 to 429 | `slice_place_lanes64` |
| top scan chains | at most 500 flops | not stitched | |
| channel between slices | at most 12 um | 2.136 um | `doc/floorplan.rst` |
| slice routing, M1 to M6 | routes clean | trial route 57% of die over capacity | `slice_place_lanes64` |
| static drop, slice / top | 1.0% / 2.0% | top 0.5% at the slice pins, estimate; slice not run | `make prawn_mla-ir` |
| SLVT share | at most 35% | not measured | |
| idle power | at most 15% of full load | not measured | |
| broadcast latency | at most 5 cycles | 4 cycles from each SRAM read | `doc/schedule.rst`, spine unit bench |

## State

Closed: the specification (`doc/interface.rst`), the bit-exact reference
model and its self-test, the RTL of every unit at full size, the top-level
testbench (12 runs, all passing on the RTL at both levels), the four-state
reset check, the constraints of both levels and modes, synthesis of both
levels, and floorplans and placements of both levels with CI holding them to
the floorplan and scan rules.

Open: the slice misses its placement timing aim and does not route at 62%
starting utilization; the top has no scan stitching yet and was placed
against estimated slice views; the slice passes its mutant check (8 survivors, within the
bars), but at the top the mutant check stops before its draw because the
spine RTL as Yosys writes it back still differs from the RTL; no clock tree,
routing, GDS or whole sign-off run exists at either level. `signoff/pending`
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
