Slice RTL timing at 64 lanes
============================

The 64-lane slice missed the clock at placement by 160 ps in logic that was
written for synthesis's estimate: stages of 15 to 28 gates, adders that
synthesis built as ripple chains, and selects with a fanout of hundreds in
front of arithmetic. This run record covers the RTL changes made to close
that gap without touching the constraints or the floorplan. Every run below
is ``make prawn_slice-report LEVEL=prawn_slice`` on 4 threads from a clean
synthesis of the named commit, timed at SS with the 5% derates and 30 ps of
setup uncertainty by placement estimates. The flow does not repair setup in
placement.

Changes
-------

The value array registers each beat with its p token before it forms the
alignment exponents. The p buffer select and the head group select had fed
the exponent compare in the same cycle (-159.8 ps). Each value lane keeps
its own copies of the add flags, which had driven 1,600 pins from one
register, and its loop adder is written as a prefix adder.

The score lanes register the 13-bit products with their shifts, and the
carry-save tree applies the shifts at its first level and is cut after three
and after seven of its eight levels. The key is decoded as a signed mantissa,
so the products no longer negate the query. The score path is one cycle
longer, and the running sums take their add selects from a register.

The FP32 adder has five steps (order, align, add, round or count, normalize)
with a register after each from STAGES = 5. The range of the rounded
exponent is flagged from the exponent alone, and the 28-bit sum is a prefix
adder. The conversion to FP32 registers its leading-zero count before the
shift from STAGES = 4, and its rounding works from registered kept, guard
and sticky bits with a prefix increment. The multiplier's five-stage form
selects each eighth of the product from registered multiples of b and sums
them in two-input prefix adders.

The softmax takes the five-stage multiplier and adder, a five-stage exp2, a
registered tile extreme, a decoded ceiling step, a queue pop decoded a cycle
ahead, registered alpha and l operands and a p sum read a cycle ahead. The
merge converts in four stages and reads the banks a cycle later, the
finalize multiplies in five stages, the reciprocal registers its request,
and the query store keeps its scales by slot and block. The latencies that
follow are given in the slice attention back end document, section Latency.

Results
-------

==========================================  ========  ========  ========  =====  ======  ========
commit (run)                                cells     flops     WNS       TNS    ends    overflow
==========================================  ========  ========  ========  =====  ======  ========
f8c2cc1, before                             103,591   27,601    -159.8    -40.5  1,078   59%
7e308ac, stages and registers               105,911   29,361    -81.8     -13.4  613     60%
af3340e, Kogge-Stone adders, pop register   110,879   29,571    -122.1    -18.4  647     64%
3bcc73b, Sklansky, multiples of b           106,796   29,554    -143.9    -15.9  502     61%
b5e50c9, quarter sums, query scales         107,054   29,362    -174.6    -18.5  604     59%
1732481, registered add selects             106,577   29,363    -88.6     -8.6   398     59%
28e550d, increment, adder order step        107,424   29,363    -80.5     -9.6   448     62%
==========================================  ========  ========  ========  =====  ======  ========

WNS is in ps and TNS in ns. Overflow is the share of the die that the trial
global route fills beyond 100%. Cells and flops are synthesis's counts,
macros included. Every run stops for congestion in the trial global route,
with its tightest area at the lower edge of the softmax fence.

Worst setup slack and failing ends by unit, before and after, from
``failing_paths.tsv`` (the unit of the end point):

===================  =============  ===========  ====================================================
unit                 f8c2cc1        28e550d      worst path at 28e550d (logic, wire, gates)
===================  =============  ===========  ====================================================
u_attend.u_value     -159.8 (72)    -60.7 (25)   beat_scale -> shift_1 (619, 205, 15)
u_attend.u_softmax   -140.7 (384)   -80.5 (125)  multiplier a_first -> quarter_product (533, 200, 13)
u_attend.u_merge     -114.0 (153)   -66.1 (83)   conversion s_guard -> pipe[0] (487, 188, 16)
u_score              -110.7 (439)   -65.8 (171)  value_tag_pipe -> running sum align_reg (704, 148, 22)
u_attend.u_finalize  -54.8 (16)     -55.8 (29)   quantizer held_scale -> out_data (638, 121, 23)
u_query_store        --             -57.5 (9)    bk_block_q -> rd_invalid (457, 282, 10)
clock gate           -62.5 (4)      -13.1 (5)    stats_write_select -> clock gate enable
scan_out             -22.0 (2)      -36.2 (1)    wire only, 261 ps
u_regs               -13.7 (8)      --
===================  =============  ===========  ====================================================

The worst path of the last run, from ``setup_paths.txt``::

  125.1  125.1 v ...u_scale_mul.g_four.g_multiples.a_first[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   68.3  347.9 v _122720_/Y (OR2x2_ASAP7_75t_L)          fanout 23
  154.6  897.1 ^ _157006_/SN (FAx1_ASAP7_75t_R)
                 -80.5   slack (VIOLATED)

The changes cut the logic of the worst paths from 560 to 760 ps to 460 to
700 ps, but the wires still take 150 to 290 ps, and the result moves by 40
to 90 ps between netlists that differ in one unit: the same quarter-sum stage
read -174.6 ps in b5e50c9 and -84.1 ps in 1732481. Synthesis maps sums to
the full-adder cell FAx1, whose sum output takes 100 to 170 ps. A run of
1732481 with FAx1 barred in synthesis gave 113,505 cells and -158.5 ps
(TNS -12.0 ns), so the cell was kept.

What failed or went unchecked
-----------------------------

* Placement misses the -45 ps target by 35.5 ps in the best run, and TNS is
  still -9.6 ns over 448 ends. Every run is congested beyond routing, so the
  wire figures rest on a placement that does not route.
* The score array's running sums keep their two-cycle loop, because weight
  rows arrive one a cycle on alternate lanes, and the loop still misses by
  up to 66 ps.
* The latencies in the back-end document are counted from the RTL schedule,
  not measured again in the back-end bench.
* Hold was not repaired, and only the slow corner was timed. The last run's
  worst hold slack before repair is -3.7 ps.
* The cell count of 107,424 is near the 110,000 cells that sign-off fits on
  this machine in one level.
* ``signoff run signoff/prawn_slice.toml --only mutants`` on 28e550d ran on
  the RTL as Yosys writes it back and failed its first class: 24 of 30
  mutants caught (80%, at least 85% asked), with 1 proved equivalent; the
  control class passed. Among the survivors are three in logic changed here:
  a stuck carry in the multiplier's product adder (u_scale_mul), a stuck bit
  of the query scales, and the reset of a value lane's term_valid, which
  follows valid_2 a cycle later. The others are in the reciprocal's
  immediate result, the quantizer buffer, the BF16 rounding and the p sum
  term. The check runs the top-level testbench only, and the unit benches
  were not run against these mutants.

Set aside
---------

These changes were made on the flow of commit f8c2cc1, whose netlist named
only the registers by unit. Once every cell kept its unit's name
(``runs/slice_route_first.rst``), the slice without these changes placed at
-81.6 ps, TNS -10.6 ns, and its global route ended without overflow at 57%
usage, with setup met after the route's repair. The same flow on this RTL
(106,595 cells) placed at -81.0 ps, TNS -4.1 ns and 21 failing ends, but its
half-perimeter wire grew from 1.46 mm to 1.62 mm, global-route usage rose to
67% and the route stopped with 89,115 tracks over capacity. The mutant check
also fell to 24 of 30. The RTL was therefore reverted (commit 8ab714b); its commits stay in the
history until the wire it adds is understood.
