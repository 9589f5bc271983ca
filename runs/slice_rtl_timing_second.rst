Slice RTL timing, second round
==============================

The 64-lane slice of commit 59bd850 placed at -81.58 ps worst setup slack
(TNS -10.59 ns, 400 failing ends), and its routed sign-off missed setup by
-34.3 ps on three ends of the score array's carry-save tree. This round
changed the RTL alone, with the flow, constraints and floorplan as they were.
Every run is ``make prawn_slice-report PNR_THREADS=4``: synthesis, floorplan
and placement, timed on ``3_place.odb`` at SS with the 5% derates and 30 ps of
setup uncertainty by placement estimates.

Cause
-----

The failing stages were of two kinds. The score tree crossed five full-adder
levels of FAx1 cells in one cycle, with 185 to 260 ps of wire between levels
spread over 40 to 50 um, so synthesis saw 240 ps of slack on a path that
placed at -68.8 ps. The FP32 units put a carry chain behind a compare or a
count in one stage: the adder's sticky bit sat behind the 31-bit magnitude
compare and the shift, its leading-zero count behind the add, the
conversion's exponent limits behind the rounding carry, and the multiplier
summed four shifted quarter products as one four-operand add.

Synthesis sizes each stage until it just meets the clock by its own estimate.
A stage whose smallest form is short keeps its slack after placement; one
built of adders does not, since synthesis then builds the adder as a chain
of FAx1 carries. The 18-bit add of 3 x weight, alone in its stage, still
placed at -36.2 ps with 720 ps of logic.

Fix
---

* Score lanes: the key carries k as a 5-bit two's complement value, the
  products are registered in 12 bits with their shifts, and the tree is cut
  after two levels (with the shifts), after six and after eight, with the
  final add in a stage of its own. The score path is two cycles longer
  (LANE_DELAY 7).
* Running sums: the operand selects of the two-cycle add loop come from
  registers set from the key add of the next cycle.
* FP32 adder: the shift follows the exponent compare, the sticky bit comes
  from the trailing zeros of the smaller significand, specials travel as two
  bits, an order stage is registered from STAGES = 4 on, and at STAGES <= 2
  the near-cancellation difference is formed beside the alignment so that the
  leading zeros are counted beside the add.
* FP32 conversion: rounding and exponent limits in one stage, the result
  select in the next from STAGES = 3 on, and a count stage from STAGES = 4 on.
* FP32 multiplier: two full-adder levels reduce the quarters to two rows,
  registered before the add from STAGES = 4 on.
* Softmax: multiplier and adder at four stages, l and alpha picked two counts
  ahead of their add, and a flop for the epilogue's operand select.
* Merge: the terms are held a cycle before the adders, which sit about 100 um
  from the conversions, and the banks are read a cycle later to meet them.
* Value array: 3 x weight in a stage of its own.

The back end's latencies are given in the slice attention back end document,
section Latency: 110 cycles from a tile's last score to ``value_ready`` (106
before), 5 from a block's last beat to the snapshot (4) and 29 from the pass's
last beat to the end of the merge (27). They were measured in the back-end
bench at 64 and 128 lanes, seed 7, with a monitor module compiled beside it
in a scratch folder and not committed. The slice and top benches give 36
cycles a token.

Results
-------

Cells and flops are synthesis's counts. Ends are the setup endpoints with
negative slack. Wire is the half-perimeter wire after detailed placement.
Route is the trial global route of ``report_place.tcl``: tracks asked beyond
115% of what detailed routing fills with ease.

=====  =====================================================  =======  ======  =======  =======  =====  =======  ===========
run    RTL                                                    cells    flops   WNS ps   TNS ns   ends   wire mm  route
=====  =====================================================  =======  ======  =======  =======  =====  =======  ===========
base   59bd850                                                103,420  27,601  -81.6    -10.59   400    1.396    31,978 (a)
r1     tree cut 2 and 6, signed key, adder order, selects     102,514  27,944  -99.7    -8.25    292    1.389    29,962
r2     r1, conversion, multiplier rows, softmax and merge     102,214  28,159  -79.4    -3.23    108    1.466    49,381
       adders at four stages, l ahead
r3     r2, tree final add stage, near difference at 2         103,513  28,372  -68.8    -3.29    154    1.413    38,470
r4     r3, 3 x weight stage, merge term hold, adder at 3      103,667  28,401  -67.6    -3.60    162    1.441    62,232 (b)
r5     r4, near difference also at 3 stages                   104,722  28,510  -84.6    -7.79    242    1.440    46,125 (b)
r6     r5, l picked two counts ahead, epilogue flop           104,575  28,553  -68.7    -1.91    108    1.390    35,597
r7     74daac3 (r6 without the near difference at 3)          103,391  28,445  -57.3    -1.65    90     1.421    56,564 (b)
r8     r7, merge adder at four stages, near difference        105,554  28,866  -104.9   -2.20    85     1.461    not routable
       from the order stage
=====  =====================================================  =======  ======  =======  =======  =====  =======  ===========

(a) "will route, but it is crowded". (b) "not likely to route: global_route
stops for congestion"; r7 has 58 gcell edges without tracks.

r7 is the RTL committed here: 29 fewer cells, 3.1% more flops and 1.7% more
wire than the base. Its worst hold slack before repair is -7.7 ps (+4.5 ps at the base), on
the register-to-register stages that were added. r8 was reverted: its wider
softmax fence pushed the value array's exponent paths from the p buffer
select to -104.9 ps with 268 ps of wire.

Worst setup slack and failing ends by unit, from ``failing_paths.tsv``:

====================  ============  ============
unit                  base          r7
====================  ============  ============
u_attend.u_merge      -81.6 (99)    -57.3 (17)
u_attend.u_softmax    -79.2 (81)    -52.4 (24)
u_score (lanes)       -68.8 (98)    -21.1 (5)
u_score (sums)        -63.1 (109)   -51.0 (34)
u_attend.u_value      -38.4 (12)    -36.2 (3)
u_attend.u_finalize   -20.2 (1)     -18.3 (7)
====================  ============  ============

The worst path of r7, from ``setup_paths.txt``, is the merge adder's second
stage, the add with its carry chain and the count behind it::

  120.6  120.6 ^ u_attend.u_merge.g_add[2].u_add.s_subtract$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
   66.7  187.3 v rebuffer9883/Y (INVx2_ASAP7_75t_SL)      fanout 20
  129.2  668.8 ^ u_attend.u_merge.g_add[2].u_add._2021_/SN (FAx1_ASAP7_75t_L)
   25.0  899.8 ^ u_attend.u_merge.g_add[2].u_add._2203_/Y (AND3x1_ASAP7_75t_SL)
                 -57.3   slack (VIOLATED)

Checks
------

The FP32 units were compared with their previous RTL at every stage count
the slice uses. A SAT miter from a zero start proves the adder equal at
STAGES 1 to 5, the conversion at widths 25, 31 and 53 and STAGES 1 to 5, and
the multiplier at STAGES 3 and 4. The equivalence checker proves the
synthesized netlist of the new RTL equal to the previous RTL for the adder
at STAGES 2 and 3, the conversion at (25, 3), (31, 2) and (53, 4) and the
multiplier at 3 and 4, and finds an adder with one changed limit not
equivalent. After each commit the unit benches of ``tools/prawn_slice_units.sh``
and the slice and top benches passed.

``signoff run signoff/prawn_slice.toml --only mutants`` on the RTL of 74daac3
passed (1,136 s): 29 of 30 mutants caught in the first draw (23 failing a run,
6 hanging, 3 more replaced as proved equivalent) and 17 of 20 in control
logic. The survivor of the first draw lies in
logic changed here: mutant 30 inverts bit 14 of ``s_near`` in the leading-zero
count of the running-sum adder (``prawn_fp32_add.sv``, line 424), which no
bench reaches, since it acts only after a near cancellation of a score or
row sum. The control survivors 90, 91 and 105 are those of the
record of the bench survivors, which cannot be seen at the slice ports.

What failed or went unchecked
-----------------------------

* WNS is -57.3 ps against the -45 ps aim, 12.3 ps short. The remaining
  misses are adder stages with carry chains (merge and softmax adders' second
  stage, the running sums' loop) and they move by 20 to 40 ps between
  netlists that differ elsewhere: the value array's 3 x weight stage read
  -40.2, -39.5, -63.9 and -36.2 ps in r4 to r7, which did not change it.
* Every run from r4 on but r6 leaves the trial global route stopped for
  congestion, against "will route, but it is crowded" at the base. No clock
  tree or route was run, so the routed figures of the sign-off record stand
  for 59bd850 only, and sign-off's slack check was not run again.
* A synthesis run of r6 with ``set_layout_estimate -figures {aim 0.9}``, in
  a scratch copy of the synthesis script, placed at -55.4 ps (TNS -1.49 ns,
  68 ends) with 3.5% more cells, 6.8% more wire and a route stopped for
  congestion. It was not applied, since it changes synthesis for both levels.
* The unit bench of the dot product waits five edges in place of three; no
  test was added. The conversion's unit bench reads 32-bit operands at most,
  so the 53-bit p-sum conversion is covered by the back-end and slice benches
  and the proofs only. The score tree and the running sums were not proved
  against their previous RTL; they rest on the benches.
* For the adder at STAGES = 4 the equivalence checker ended undecided, with
  no registers paired; the SAT miter proves it.
* Hold was not repaired and only the slow corner was timed.

Routing on the new floorplan, and the revert
--------------------------------------------

The changes were merged at commit 07cf4d9 and taken through the flow with
the floorplan of commit 028bca5 on 6 threads (``make prawn_slice-route``).
The global route stopped for congestion:

.. code-block:: text

   [WARNING GRT-1285] 6302 nets must cross the edge of the area from (0.0, 0.0) to (172.8, 71.2) um,
   but at these settings the router counts 5983 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

With the router's 10% capacity reserve taken off it ended, at 137,880
tracks over 115% (the old RTL: 54,796 to 91,895), and detailed routing
stopped with 127,516 violations, against 10,191 for the old RTL on the
same floorplan and thread count. The timing changes were therefore reverted
on main, and they wait on branch wt-rtl for a floorplan that gives the
score array's wider register rows room next to the query store.

Without the score array's changes
---------------------------------

The same round less its two score array changes (the score lanes' carry-save
tree and the registered operand selects of the running sums are kept out;
the adder, conversion, multiplier, softmax, merge and value array changes are
taken) was tried on the landed floorplan (commit 7da6fca, branch wt-rtl2).
The slice unit benches and the top bench passed. Placed, setup slack at SS
was -141.4 ps (the softmax's operand select from its count register, over
260 um of wire) against -239.8 ps for the frozen RTL, and the global route
stopped again, with a hold margin of 5 ps:

.. code-block:: text

   [WARNING GRT-1285] 6235 nets must cross the edge of the area from (0.0, 0.0) to (172.8, 82.1) um,
   but at these settings the router counts 5983 tracks across it, so the route can't finish.
   [ERROR GRT-0232] Routing congestion too high.

The added registers of the back-end units alone thus crowd the edge beside
the query store, as the whole round did; the RTL stays frozen at 538a02c.
