Slice placement at 64 lanes
===========================

The netlist of slice_synth_lanes64 (103,461 cells, commit f92ba8f) was placed
on the new 170.64 x 255.96 um core with ``make prawn_slice-place`` on 8
threads, then timed and trial-routed with ``make prawn_slice-report``. The
flow does not repair setup in placement, so the slack is the netlist's own,
by placement estimates at SS with the 5% derates and 30 ps of setup
uncertainty.

=====================================  ==========================
figure                                 value
=====================================  ==========================
starting utilization (floorplan)       62.1%
utilization after placement            64.3%
worst setup slack, SS, estimated       -120.0 ps
total negative slack                   -33,697 ps
failing ends (setup)                   1,096
worst hold slack, before hold repair   +6.2 ps
global placement overflow              0.098
trial global route                     not routable, 57% of the die over 100%
scan                                   64 chains of 428 and 429
=====================================  ==========================

========================  ========  ============
stage                     wall      peak memory
========================  ========  ============
synthesis                 11 s      1.2 GB
floorplan, macros, grid   9 s       1.1 GB
global placement, stitch  24 s      1.6 GB
resize, detailed place    11 s      1.1 GB
whole make target         104 s
report                    21 s
========================  ========  ============

Worst paths by unit
-------------------

Worst setup slack and failing ends by unit, from ``report_failing_paths``
(logic, wire and gate count of the worst path). The worst slack is 75 ps
beyond the 45 ps that placement may miss by.

===================  ======  ====  ===========================================================  ======  ======  =====
unit                 worst   ends  worst path                                                   logic   wire    gates
===================  ======  ====  ===========================================================  ======  ======  =====
u_attend.u_merge     -120.0  316   snapshot -> g_term[0].u_term.s_normalized                    579 ps  178 ps  20
u_attend.u_merge     -90.4         read_words -> scaled[3]                                      539 ps  240 ps  12
u_score              -112.6  447   g_lane[1].u_lane.u_dot.products -> u_tree.sum_row            640 ps  207 ps  14
u_attend.u_softmax   -106.7  253   u_exp2.magnitude_1 -> u_exp2.low_2                           668 ps  202 ps  15
u_attend.u_softmax   -92.9         operand_b -> u_add.s_aligned                                 581 ps  178 ps  13
u_attend.u_value     -74.9   32    pm_1[1] -> triple_2[1]                                       702 ps  157 ps  23
u_attend.u_value     -44.6         u_ingress.bv_group_q -> shift_1[1]                           614 ps  100 ps  14
u_attend.u_finalize  -28.9   28    u_mul.g_three.quarter_product[1] -> u_mul.g_three.product_2  719 ps  85 ps   20
u_query_store        -28.1   16    u_ingress.bk_block_q -> rd_invalid                           465 ps  185 ps  11
scan_out             -24.9   2     u_attend.u_finalize.read_word -> scan_out[63], 319 um        0 ps    257 ps  0
clock gate           -22.8   2     u_ingress.bv_group_q -> clockgate$_2219 enable               599 ps  134 ps  19
===================  ======  ====  ===========================================================  ======  ======  =====

Logic takes 460 to 720 ps of each worst path between registers and wire 85
to 240 ps, so the RTL stages need splitting before placement can come within
45 ps. The score array's carry-save tree was cut after this run's netlist
(commit 46de62f), so its row above is older than the RTL.

Congestion
----------

The trial global route stops for congestion. Its tightest area, (124.3,
156.2) to (126.5, 158.5) um, at 350%, lies at the lower edge of the softmax
fence, as on the first 128-lane placement, but 57% of the die now asks for
over 100% (about 20% on the 128-lane outline) and 367,949 tracks lie beyond
115%. With over half the die beyond capacity the crowding is not confined to
the fence edge, so no gap or density setting of the floorplan scripts answers
it, and the placement was not rerun. The netlist does not route on M2 to M6
at 62% starting utilization.

``doc/images/prawn_slice_place.png`` shows this placement (``make
prawn_slice-image``): the QS column on the west edge, the bank pairs on the
north edge, the softmax fence below them and the cell density elsewhere.

Early sign-off and views
------------------------

``signoff run signoff/prawn_slice.toml --early`` on the placed DEF took 2 min
22 s and 1.5 GB::

  PASS  placement    2 of 2 items passed, 12 s
  PASS  exceptions   3 of 3 items passed, 140 s
  PASS  constrained  19 of 19 items passed, 141 s
  PASS  sdc          20 of 20 items passed, 141 s
  SIGNOFF PARTIAL prawn_slice (not signed off): 4 passed; not applicable: lock

``make views`` wrote the LEF (172.8 x 258.12 um) and the slow and fast
timing models from the placed slice, each corner in its own session, in 9 s.
They rest on placement estimates, ideal clocks and typical-only macro views,
so every figure from them is an estimate.

The slice steps of the CI script were run from a clean clone of commit
79bbb2e, with an empty build folder and an empty home, on the RTL that
includes the cut carry-save tree (103,591 cells, 27,601 flops, 64 chains of
431 and 432):

==============================================  ======  ========
step                                            result  wall
==============================================  ======  ========
``make place LEVEL=prawn_slice``, 4 threads     pass    138 s
early sign-off on the placed DEF                4 pass  169 s
``check_floorplan.py prawn_slice``              pass    5 s
==============================================  ======  ========

What failed or went unchecked
-----------------------------

* The placed copy does not route, and setup misses the placement target by
  75 ps.
* The floorplan check first failed on 26 chains that it could not follow past
  a buffer that also drives logic. The check now searches buffer trees by
  levels; it passes on this placement and still fails when one scan input is
  cut (chain 28 and 140 flops reported).
* The last flop of chain 63 stands 319 um from its ``scan_out`` pin.
* Hold was not repaired, and only the slow corner was timed.
