Late change: clock gates of the new registers
=============================================

The late change's whole run (slice_eco_rec) failed clock slew at TT on 91
pins, 90.5 ps against 60 ps, all at registers behind the clock gates that
the ECO stage (``eco/insert.tcl``) adds. This record covers the cause, the
change to the stage and the partial sign-off runs that judged it.

Cause
-----

Synthesis gives each enable gates of six or seven registers, as it does for
the frozen slice, so the 137 new registers and the existing ones whose
enable changed came with 80 gates for 12 enables. The stage tapped each gate
onto the nearest leaf net of the unit's tree, up to six on one leaf, and
placed it at the mean of its registers. A scratch timing session on the
final layout of slice_eco_rec (TT, the flow's extraction) showed both ends
of the problem:

* the tapped leaves, whose buffers were sized for two to seven loads, now
  drove up to 13 pins, and the slew at the gates' clock inputs reached
  89 ps;
* the closure repair had resized several of the new ICGx5 gates down to
  ICGx1 (six on one leaf), which then drove their registers at up to 96 ps.

Change
------

The stage now treats the new clock cells as the tree's own:

1. Gates with the same enable, clock and test enable are merged into one
   (FLW-0652), so each of the 12 enables has one gate, behind which 32 or 64
   registers sit.
2. The registers behind each gate are split by position into groups of at
   most eight (``ECO_GATE_GROUP``), and each group gets a BUFx4f clock buffer
   at its centre; the gate goes to the centre of its buffers. New registers
   clocked straight from the tree get leaf buffers of their own in the same
   way (FLW-0656).
3. A new gate or leaf buffer taps the net above a leaf where the unit's own
   gates sit, at most two on one net (``ECO_TAP_LOADS``). The buffer behind
   it stands in for the leaf's buffer, so its registers keep the arrival of
   their neighbours.
4. The gates and buffers are sized up, through ICGx6p67DC and ICGx8DC or
   BUFx6f, BUFx8 and BUFx12f, until the slew at their loads is within 60 ps
   at SS on the placement's estimate (FLW-0655), and are set dont_touch for
   the closure repair, which does not judge clock slew.

.. code-block:: text

   [INFO FLW-0652] clock gates: 80 from synthesis merged into 12, one for each enable
   [INFO FLW-0653] u_attend.u_softmax.eco_clockgate$_87: 64 registers behind 8 clock buffers
   [INFO FLW-0653] u_attend.u_softmax.eco_clockgate$_6: 32 registers behind 4 clock buffers
   [INFO FLW-0656] 1 clock branches of new registers without a gate take 2 leaf buffers
   [INFO FLW-0655] new clock cells: 78, 13 resized, worst slew at their loads 57.8 ps (slow corner, placement estimate)
   [INFO FLW-0641] scan: 137 flops joined 6 chains (52 +5, 56 +44, 57 +48, 58 +8, 54 +8, 55 +24); 64 chains of 431 to 479 flops
   [INFO FLW-0621] after the ECO: setup 4.9 ps, hold 5.1 ps, 0 slew misses

Runs
----

Both trials ran the stage on the closed frozen slice of the scratch build
``prawn-pdd3`` (the layouts of slice_rec), in a build of their own, and were
judged by partial sign-off runs of ``prawn_slice_eco``, each with its own
out folder. The first trial had steps 1 to 4 without the leaf buffers of new
ungated registers, which were still tapped straight onto the nearest leaf.

==============================  ===============  ===============  ===============
figure                          slice_eco_rec    trial 1          trial 2
                                                 (so_eco_part)    (so_eco_part2)
==============================  ===============  ===============  ===============
new clock gates                 80               12               12
new clock buffers               0                56               58
clock slew at TT                90.5 ps, 91 over 59.9 ps, 0 over  38.5 ps, 0 over
worst pin                       sink_register    start_load[0]    sink_register
port register skew at SS        30.1 ps          35.9 ps          35.3 ps
setup at SS / hold              +3.0 / +4.8 ps   +3.2 / +4.8 ps   +2.6 / +2.9 ps
frozen                          12 of 12         10 of 12 (a)     12 of 12
==============================  ===============  ===============  ===============

(a) The except list of the ``[frozen]`` table is written from the layouts
by ``eco/frozen_except.py``, and the new stage moves other cells than the
old one did; the list was written again from each trial's layout.

Power and drop, which ended on the workload's name in slice_eco_rec, ran on
trial 2's layout (``--only power,ir``, so_eco_pwr): 175.4 mW at TT on the
patched workload, with 100% of the pins annotated, and a static drop of
1.39% on VDD and 1.30% on VSS, both within 1.5%. Their pending rows are
gone, and so is the clock row.

The top of the late change, built on trial 2's views, passes slack and
electrical (``--only slack,clocks,electrical``, so_mlaeco_tim).

Trial 1 passed clock slew by 0.1 ps: ``start_load[0]``, one of nine new
registers without a gate, sat 19 um from the buffer of the leaf it was
tapped onto. Trial 2 gives those registers leaf buffers of their own.

What went unchecked
-------------------

Across the partial runs every check of the configuration but lock and
levels ran on trial 2's layout or, for equiv and lvs, on trial 1's: frozen,
clocks, slack, electrical (so_eco_part2), power and ir (so_eco_pwr),
placement, structure, rtl and routing (so_eco_rest), and design, bench,
coverage, mutants, gatesim, size, crossings, macros, grid, corners,
parasitics, sdc, constrained, exceptions and drc (so_eco_rest2), all
passing; goals erred there only for want of the die area, which placement
measures. The release run's own whole run of the configuration is the one
that counts. The slew limit of the sizing loop is judged on placement
estimates at SS, not on the routed extraction.
