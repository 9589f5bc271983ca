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

**Status: release 1.0 is not made.** The slice signs off: its whole run with `--record`
(`slice_rec`) ends SIGNOFF PASS. The top (`prawn_mla`) passes every check
but the static drop in its whole run (`top_rec`); that drop, 3.99% at the
slices, rests on how the sign-off command feeds a hardened block (one node
per pin stripe at the block's centre), and stands as a 'tool:' row beside
the top's mutant bar, so the top is not signed off. The late change's slice
(`prawn_slice_eco`) passes 26 checks in its whole run
(`slice_eco_rec`), with outline, pins and unchanged cells as in the frozen
slice, and fails clock slew at its new registers (90.5 ps against 60 ps);
its power and drop checks ended on a configuration error, since fixed and not yet rerun; its top (`prawn_mla_eco`) has had no whole
run. `make signoff` from a clean checkout, the release run, has not been
run. Figures come from the layouts of commits 0557f80 (slice) and 5e1cca8
(top), judged by runs on commits ecb66a5
(slice) and bd2ba16 (top, late change).

## Targets and results

Figures come from the whole sign-off runs with `--record` (`slice_rec`,
`top_rec`, `slice_eco_rec`; `runs/signoff_seventh.rst`) and the own checks on the same
layouts; `runs/signoff.csv` holds the recorded figures. The layouts are those
of commit 0557f80 (slice) and 5e1cca8 (top). Power and static drop rest on
the typical-only SRAM and register-file models and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `slice_rec` |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF FAIL on the static drop alone (3.99%), now a 'tool:' row; mutants open on theirs | `top_rec` |
| sign-off verdict, late change's slice | SIGNOFF PASS | SIGNOFF FAIL: clock slew at the new registers; 26 checks pass, frozen 12 of 12 | `slice_eco_rec` |
| tokens a cycle: token_cycles x lanes | at most 2,304 | 36 x 64 = 2,304 | bench, `slice_rec` |
| slice setup at SS / hold at FF | 0 ps | +2.9 ps / +4.4 ps | `slice_rec` |
| top setup / hold | 0 ps | +28.6 ps at SS / +3.5 ps at FF | `top_rec` |
| flat timing, both levels, SS and FF, func and shift | 0 ps | setup +4.5 ps, hold +6.7 ps | `make flat-timing` on top_k |
| slice static drop | 1.5% | VDD 1.39%, VSS 1.30%, estimate | `slice_rec` |
| top static drop | 1.5% | VDD 3.99%, VSS 2.80% at the slices in the command's block model; spine cells 1.36%; estimate | `top_rec`, row `prawn_mla:ir` |
| slice die area | at most 44,604 um2 | 44,603 um2 | `slice_rec` |
| top die area | at most 241,417 um2 | 241,416.8 um2 (465.696 x 518.4 um) | `top_rec` |
| slice LVS, DRC, routing, clocks, electrical | clean | all pass | `slice_rec` |
| top LVS, DRC, routing, clocks, electrical | clean | all pass | `top_rec` |
| slices' clock against the spine's registers | 20 ps (own) | 8.0 to 15.8 ps at SS and FF | `make clock-skew-prawn_mla` on top_k |
| SLVT share, whole engine | at most 35% | 6.94% of 563,564 cells | `make engine-slvt` |
| idle power, whole engine | at most 15% of full load | 1.2% (4.68 of 378.0 mW at TT), estimate, from the layouts before the fourth slice route round; not rerun on these | `make engine-power` |
| scan chains | at most 500 flops | slice 431 to 432 (482 with the late change), top 109 to 484; shift passes through every chain | `make scan-shift` |
| mutants, top | 85% | 23 of 30 (76.7%), row `prawn_mla:mutants` | `top_rec` |
| hold buffers, slice | under 3,000 (aim) | 8,770 | `runs/slice_route_fourth.rst` |

## Closed and open

Closed: the slice signs off (`slice_rec`); the top passes every check but
the static drop and the mutant bar, both 'tool:' rows; the slices' clock
branches at the top are drawn to one length, so the slices' registers lie
within 16 ps of the spine's at SS and FF; flat timing passes across both
levels; the late change (SINK[h]) is specified, reviewed, modelled, tested
(the patched bench passes 15 of 15 runs in sign-off's bench check) and built
as an ECO of the closed slice with outline and pins kept.

Open (each in `signoff/pending` with its figure and cause):

* top static drop in the command's block model (`prawn_mla:ir`, 'tool:');
* top mutants, 23 of 30, survivors not tried at this size
  (`prawn_mla:mutants`, 'tool:');
* the project's own equivalence run of the routed slice ends undecided
  (`slice_equiv`); sign-off's equivalence check passes;
* the late change's slice: clock slew at TT of 90.5 ps against 60 ps at the
  new registers behind the ECO stage's clock gates (`prawn_slice_eco:clocks`), and its power and drop checks, which ended on a configuration error in that run (`prawn_slice_eco:power`, `prawn_slice_eco:ir`);
  its top (`prawn_mla_eco`) has had no whole run;
* the release run: `make signoff` from a clean checkout has not been run as
  a whole; it needs about seven hours on the build machine (four whole
  sign-off runs of 75 to 115 minutes each, one at a time);
* 8,770 slice hold buffers against the aim of 3,000 (kept for this release).

## Building

The flow needs the sign-off command `signoff` (the project's sign-off: only
its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, Yosys, KLayout, Python 3 with numpy and pytest,
and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names with their versions and the steps each runs.
`build/` should be a link to an empty folder outside the checkout.

| command | what it does |
|---|---|
| `scripts/ci.sh` | the test command: model, reset check, function and mutants at both levels, the flow through detailed routing, equivalence, early sign-off, floorplan and scan rules |
| `make signoff` | empties `build/`, builds the frozen and the late change's layouts, runs the sign-off command on `prawn_slice`, `prawn_mla`, `prawn_slice_eco` and `prawn_mla_eco` one at a time, the own checks on both builds and `make handoff`; `build/signoff/steps.log` lists every step |
| `make prawn_slice-final`, `make prawn_mla-final` | one level to GDS with its closure ECO |
| `make prawn_slice_eco-final prawn_mla_eco-final` | the late change's ECO layouts |
| `make handoff` | the hand-off of both builds (`build/handoff`, `doc/integration.rst`) |
| `signoff run signoff/NAME.toml` | one whole sign-off run |

Documents: `doc/interface.rst` (ports, registers, SINK[h]), `doc/plan.rst`,
`doc/floorplan.rst`, `doc/budgets.rst`, `doc/clocking.rst`,
`doc/integration.rst`, `doc/design_review.rst`; `runs/` holds a record of
every run that decided something.
