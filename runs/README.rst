Runs
====

Each row is one run of the slice flow at full size. Slack is at the slow
corner (SS, 0.63 V, 100 C) with the 5% derates and 30 ps setup uncertainty, by
placement estimates where the stage is synthesis or placement. Hold is the
worst hold slack before any hold repair. Overflow is the share of the die that
a trial global route of the placed copy fills beyond 100%. Area is the
standard cell area without macros.

============================  ===========  ===========  ============  ==========  ============  =====  ===========
run                           stage        WNS          TNS           hold        overflow      DRC    area
============================  ===========  ===========  ============  ==========  ============  =====  ===========
slice_synth_first             synthesis    -194 ps (a)  --            --          --            --     23,149 um2
slice_place_first             placement    -249.9 ps    -228,419 ps   -10.0 ps    20% of die    --     27,678 um2
slice_synth_second            synthesis    -75 ps (a)   --            --          --            --     23,667 um2
slice_fence_gap, 4 um         placement    -234.7 ps    -54,187 ps    -11.1 ps    23% of die    --     28,335 um2
slice_fence_gap, 12 um        placement    -171.1 ps    -49,711 ps    -9.8 ps     18% of die    --     28,368 um2
slice_place_third             placement    -170.0 ps    -38,403 ps    -9.8 ps     19% of die    --     28,588 um2
slice_synth_64                synthesis    -24 ps (a)   --            --          --            --     16,284 um2
slice_cts_stitch, bands       clock tree   -167.4 ps    -283,223 ps   met (b)     --            --     --
slice_cts_stitch, groups      clock tree   -54.8 ps     -12,732 ps    -5.9 (b)    --            --     --
slice_synth_lanes64           synthesis    -22 ps (a)   --            --          --            --     16,449 um2
slice_place_lanes64           placement    -120.0 ps    -33,697 ps    +6.2 ps     57% of die    --     19,594 um2
slice_rtl_timing              placement    -80.5 ps     -9,603 ps     -3.7 ps     62% of die    --     --
slice_route_first, s3         global rt.   --           --            --          140,005 tr.   --     --
slice_route_first, E          detail rt.   +10.7 (c)    0 ps          met (b)     none          6,770  --
slice_rtl_timing_second, r7   placement    -57.3 ps     -1,650 ps     -7.7 ps     stops         --     --
slice_route_second, v14       placement    -239.8 ps    -32,641 ps    +2.4 ps     --            --     27,945 um2
slice_route_second, v14       detail rt.   +8.2 (c)     0 ps          met (b)     none          2,637  --
slice_whole_4 (sign-off)      routed       -11.3 ps     -21 ps        -4.7 ps     --            3,002  21,892 um2
slice_route_third, hm5        detail rt.   --           --            --          --            2,306  --
top_whole_4 (sign-off)        routed       -29.4 ps     -29 ps        +0.6 ps     --            0      --
slice_rtl_timing_third, r2    placement    -94.6 ps     -10,320 ps    --          crowded       --     --
slice_rtl_timing_fourth, b0   placement    -239.0 ps    -33,340 ps    --          will route    --     --
slice_rtl_timing_fourth, r4   placement    -115.3 ps    -9,124 ps     --          9,538 (d)     --     --
slice_rtl_timing_fourth, r4   detail rt.   --           --            --          --            3,279  --
slice_place_repair, A         placement    -91.4 ps     -2,001 ps     --          3,497 (d)     --     --
slice_place_repair, A         detail rt.   --           --            --          --            1,941  --
slice_place_repair, B2        placement    +21.5 ps     0 ps          --          1,518 (d)     --     --
slice_place_repair, B2        detail rt.   --           --            --          --            3,593  --
slice_place_repair, G         placement    +20.7 ps     0 ps          +2.4 ps     2,652 (d)     --     28,103 um2
slice_place_repair, G         detail rt.   --           --            --          --            2,652  --
slice_route_fourth, f         global rt.   +11.8 (c)    0 ps          --          2 (d)         --     --
slice_route_fourth, f         detail rt.   --           --            --          --            249    --
slice_route_fourth, d         global rt.   -89.8 (c)    -10,126 ps    --          9 (d)         --     --
slice_route_fourth, d         detail rt.   +0.4 (e)     0 ps          +7.2 (e)    --            0      --
slice_route_fourth, e         detail rt.   --           --            --          1 (d)         71     --
slice_route_fourth, i         detail rt.   +4.0 (e)     --            --          1 (d)         108    --
slice_whole_5 (sign-off)      routed       -1.5 ps      -1.5 ps       +4.2 ps     --            0      20,825 um2
slice_d2_slack (sign-off)     routed       -0.4 ps      -0.4 ps       +3.7 ps     --            --     --
slice_p6 (sign-off, partial)  routed       +2.9 ps      0 ps          +4.4 ps     --            --     --
top_whole_5 (sign-off, stop)  routed       met          0 ps          -1.2 ps     --            --     --
top_p7 (sign-off, partial)    routed       met          0 ps          +5.5 ps     --            --     --
slice_rec (sign-off, whole)   routed       +2.9 ps      0 ps          +4.4 ps     --            0      20,825 um2
top_rec (sign-off, whole)     routed       +28.6 ps     0 ps          +3.5 ps     --            0      --
slice_eco6 (late change)      routed       +3.0 ps      0 ps          +4.8 ps     --            --     --
============================  ===========  ===========  ============  ==========  ============  =====  ===========

(a) synthesis's own estimate of the layout.

(b) after hold repair, against its 20 ps margin (10 ps from slice_route_first on).

(c) after the global route's repair, by its estimates.

(d) overflow at the end of the flow's own global route, after the clock tree
(the flow of bcd775b ends at about 3,400 to 3,700 on the frozen RTL).

(e) after the closure ECO's routed-timing repair, on the flow's extraction.

The records below say what each run decided:

* slice_synth_first.rst: the first full-size cell count and the sizing of
  the outline.
* slice_place_first.rst: the first full-size placement, its worst paths by
  unit, its congestion and its scan chains.
* slice_fence_gap.rst: the gap between the bank row and the softmax fence,
  on the second netlist (154,283 cells, 35,481 flops at 128 lanes).
* check_floorplan_bad_input.rst: the floorplan check failing on bad inputs.
* slice_synth_64.rst: the slice at 64 lanes, for the choice of LANES.
* slice_cts_stitch.rst: the chain order that cut the hold buffers after the
  clock tree by a third.
* slice_early.rst: the early sign-off run on the third placement, which is
  the run of the 12 um gap on the netlist of 157,053 cells.
* slice_synth_lanes64.rst: the slice at 64 lanes from the package, and the
  outline sized from it.
* slice_place_lanes64.rst: the first placement on that outline, its worst
  paths by unit, its congestion, its early sign-off run and its views.

Top level
---------

The top runs place the spine with the slices as macros. Until the slice had
views of its own, they used a stand-in abstract and Liberty of the planned
outline, written in the build folder and never committed, so their timing
and drop figures are estimates. Slack is with ideal clocks.

==============================  ===========  ===========  ==============  ===============
run                             stage        WNS          overflow        spine cells
==============================  ===========  ===========  ==============  ===============
top_place, spine 90, packed     placement    -1,410 ps    19.8% of die    36,897
top_place, spine 90, spread     placement    -174 ps      7.5% of die     36,897
top_place, spine 120, spread    placement    +28 ps       0.4% of die     36,897
top_place, 194 x 290 outline    placement    -44 ps       0.6% of die     36,897
top_route_first, leaves         global rt.   -97.8 ps     none            36,980
top_route_first, trunk          detail rt.   +4.3 ps      none            36,980
top, rtl6 (no derate)           placement    -116.4 ps    --              --
top, a074ae4 (derate 1.10)      placement    -59.3 ps     --              36,931
top, 95ad7e0, no RVT buffers    placement    +24.2 ps     --              36,931
==============================  ===========  ===========  ==============  ===============

* top_place.rst: the spine width and the spread of the tile buffer.
* top_mutants.rst: the top's mutant run, the output packer's lane write that
  stopped it before its draw, and its survivors.
* top_mutants_second.rst: the tests that catch three of the top's survivors,
  the reasons why the other seven change nothing at the ports, and the spine
  unit bench at 64 lanes.
* slice_rtl_timing.rst: the RTL changes for the placed slice's setup slack.
* slice_route_first.rst: the first clock trees and routes of the slice, the
  causes of its congestion and the floorplan that first routes globally.
* top_route_first.rst: the top's scan chains, the slices' clock pins on the
  tree's trunk, its first route and flat timing across both levels.
* equiv_first.rst: the equivalence runs of both levels.
* own_checks_first.rst: scan shift, SLVT share and idle power on the slice.
* bench_survivors.rst: the slice's mutant survivors, the tests that catch
  them, and the slice coverage figures.
* signoff_first.rst: the first whole sign-off runs of both levels and their
  failing lines.
* slice_rtl_timing_second.rst: the second RTL timing round of the slice,
  which placed at -57.3 ps but did not route on the new floorplan and was
  reverted.
* slice_route_second.rst: the strip beside the softmax fence, the banks' pin
  columns, the spread between routes and the landed floorplan.
* signoff_second.rst: the second whole sign-off runs of both levels, ended
  by the machine's memory or still running, and their failing lines.
* top_clock_branches.rst: the top's buffered, balanced clock branches to the
  slices, its port buffers and scan constraints, and the trials that chose
  them.
* slice_route_third.rst: where the slice's router violations lie, the
  trials of hold margins, input-delay credit and moved banks, and the ECO
  stage's trials.
* signoff_third.rst: the first whole sign-off runs that ended at each level
  (slice_whole_4, top_whole_4), the ECO stage's and the later flow's partial
  runs, and flat timing across both levels.
* top_gatesim.rst: the top's gate simulation, which slice assertions stopped
  from random starts before the reset had reached the slices, and the bench
  change that holds them off until the power-up reset has passed.
* slice_rtl_timing_third.rst: the merge's chunk register and the softmax's
  decoded selects on branch wt-rtl3, which placed at -94.6 ps on the landed
  floorplan and wait for their checks and a route.
* slice_rtl_timing_fourth.rst: the fourth RTL timing round of the slice,
  the FP32 units restructured and proved equivalent, the drafts left out for
  the global route, and why branch rtl6 (placed -115.3 ps, 3,279 router
  violations) is not merged; the top's synthesis derate and its placement
  without RVT buffers (+24.2 ps).
* slice_place_repair.rst: setup repair at the slice's placement, before
  and after legalization, which places the frozen RTL at +20.7 ps (TNS 0)
  against -239.0 ps; the variants tried and their router counts.
* signoff_fourth.rst: partial sign-off runs on the flow of fd40061 (port
  buffers, slew margin, far SRAM clock feeds) and of 4d9745e.
* signoff_fifth.rst: partial sign-off runs on the flow of 45a39a0, the top's
  ECO stage that mends its last hold miss, and flat timing with the
  parasitics read before the constraints.
* slice_hold_classes.rst: the routed slice's 12,638 hold buffers by class
  at FF (scripts/hold_classes.tcl, make hold-classes): input ports 1,831,
  scan hops between clock leaves 3,053, register paths between clock gates
  4,103, macro inputs 3,604 behind the macro clock buffer, with the cause
  and a proposed fix for each.
* top_mutants_third.rst: the top's survivors on the current RTL, the query
  test that catches the quantizer's new survivor, the pipelined SINK reads,
  and the reasons why the other seven change no output.
* slice_route_fourth.rst: the scan chains' zigzag as the cause of the
  slice's congestion, the serpentine and second stitch that route it with 0
  violations, the macro clock above its leaf, the south fence and denser
  trials, and the closure ECO by routed-timing repair (+0.4 ps).
* signoff_sixth.rst: the whole sign-off run of the closed slice
  (slice_whole_5, two misses: 1.5 ps of setup on one end and 0.09% of
  static drop), the top's run on it, flat timing, the own checks and the
  undecided equivalence run.
* flat_timing_reference.rst: flat timing with the top's own port reference,
  which closes the hold misses at the top's input ports.
* own_checks_second.rst: the engine's idle power and SLVT share, the
  floorplan rules on routed layouts and the clock skew checks.
* sink_bench.rst: the sink logit's model and testbench patches, and the
  bench on the RTL patch.
* slice_eco_stage.rst: the physical ECO stage of the late change.
* signoff_seventh.rst: the whole runs with --record: the slice signs off
  (slice_rec), the top with equal-length clock branches to the slices
  (top_k) passes all but the static drop, which the command's model of a
  hardened block puts at 3.99% (top_rec), and the late change's runs.
* ir_standin.rst: the top's static drop stand-in, which solves the drop
  check's own grid with each slice fed at its strap crossings, its runs on
  top_rec and its bad inputs.
* slice_eco_clock_gates.rst: one clock gate for each enable of the late
  change, with clock buffers behind it, and the partial runs that judged it.
* release_1_0.rst: the release run of make signoff, step by step.
* short_pass_bench.rst: the bench test that holds a short T segment an exact
  number of cycles behind the last W beat, failing in all ten sub-runs on
  62f1d62 and passing on the fix db569e3.
* ci_route_checks.rst: the routed timing steps of CI (the slice after its
  closure ECO, the top after its route), the slice's equivalence step, which
  now fails on a difference, and the bad inputs of both.
* signoff_eighth.rst: whole sign-off runs of the slice and the top after the
  spine fix (slice_fix, top_fix), the own checks on both builds, the top's
  drop stand-in and a CI run on a clean clone.
* signoff_ninth.rst: the top laid out with its large clock cells on the
  grid's via columns (the drop stand-in's cause and mend), whole runs of the
  late change's slice and both tops (slice_eco_fix, top_spread,
  top_eco_spread), the own checks on both builds, the two clock-skew misses
  and a trial of the mend for the top's.
* signoff_tenth.rst: the top with the slice branches balanced after the
  clock-cell move (cause and mend of the top's clock-skew miss), whole runs
  of both tops (top_order, top_eco_order) and the own checks on both builds.
