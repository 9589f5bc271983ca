First full-size placement of the slice
======================================

The netlist of the first full synthesis (128 lanes, 148,979 cells) was taken
through floorplan and placement with ``make prawn_slice-place`` on 8 threads,
then timed and trial-routed with ``make prawn_slice-report``. The chain limit
was raised to 800 for this run alone (``SCAN_CHAIN_LIMIT=800``), because 48
chains cannot hold 35,761 flops within 450 each. The flow does not repair
setup in placement, so the slack below is the netlist's own.

Results
-------

=====================================  ==========================
figure                                 value
=====================================  ==========================
starting utilization (floorplan)       62.5%
utilization after placement            65.3%
worst setup slack, SS, estimated       -249.9 ps
total negative slack                   -228,419 ps
worst hold slack, before hold repair   -10.0 ps
failing ends (setup)                   242 registers
global placement overflow              0.099
trial global route                     not routable
scan                                   48 chains of 745 and 746
=====================================  ==========================

=========================  ========  ============
stage                      wall      peak memory
=========================  ========  ============
floorplan, with flop swap  5.9 s     1.4 GB
macros, taps, grid         4.6 s     0.6 GB
global placement, stitch   24.6 s    2.2 GB
resize                     3.9 s     1.3 GB
detailed placement         4.9 s     1.4 GB
whole make target          81 s
=========================  ========  ============

Worst paths by unit
-------------------

Worst setup slack and failing registers by unit, from ``report_failing_paths``
(logic, wire and gate count of the worst path):

=====================  ========  ======  =========================================================  =======  ======  =====
unit                   worst     ends    worst path                                                 logic    wire    gates
=====================  ========  ======  =========================================================  =======  ======  =====
u_attend.u_finalize    -249.8    11      block -> u_mul_high.high_product                           813 ps   140 ps  23
u_attend.u_finalize    -236.9            u_banks.u_ab_1 rdata_out -> u_mul_low.high_product         665 ps   60 ps   24
u_attend.u_finalize    -223.5            buffer -> u_quant.largest_1                                936 ps   64 ps   45
u_attend.u_softmax     -225.7    38      state -> u_scale_mul.low_product                           756 ps   148 ps  24
u_attend.u_softmax     -162.6            count -> u_add.s_aligned                                   757 ps   120 ps  23
u_attend.u_softmax     -136.7            u_exp2.fine_2 -> u_exp2.pm_3                               839 ps   58 ps   25
u_attend.u_merge       -207.6    29      g_add[0].u_add.s_larger -> g_add[0].u_add.pipe[0]          861 ps   118 ps  31
u_attend.u_merge       -183.8            g_term[3].u_term.pipe[0] -> g_add[3].u_add.s_aligned       705 ps   229 ps  17
u_attend.u_merge       -132.9            u_banks.u_ab_7 rdata_out -> scaled[6]                      525 ps   160 ps  15
u_score                -203.4    25      g_lane[2].u_lane.u_dot.products -> u_tree.sum_row          803 ps   169 ps  17
u_score                -138.0            g_sum[0].u_accumulate.u_add.s_aligned -> u_add.pipe[0]     873 ps   42 ps   35
u_attend.u_value       -124.2    136
u_query_store          -5.7      1
=====================  ========  ======  =========================================================  =======  ======  =====

The bank reads start 240 ps after the clock (the register file's typical
clock-to-output with the 10% derate), so a multiplier or a scale behind a bank
read has about 600 ps of logic left. Every worst path is logic depth, not
wire: the RTL stages need splitting.

Congestion
----------

The trial global route of the placed copy stops for congestion. Its tightest
area, (76.4, 207.5) to (78.7, 209.8) um, asks for 211% of what detailed
routing fills with ease, 20% of the die asks for over 100%, and 127,313
tracks lie beyond 115%.

The tightest area lies at the lower edge of the softmax fence, where the
fence's 9,600 cells meet the value array and merge below it.

What failed or went unchecked
-----------------------------

* The scan chains break the 450-flop limit, and the floorplan check fails on
  every one of the 48 chains (``check_floorplan.py prawn_slice``).
* Setup is 250 ps short before any repair. Hold was not repaired at this
  stage.
* The placed copy does not route at this utilization and layer count.
* Only the slow corner was timed here.
