Top with the slice branches balanced after the clock-cell move
==============================================================

On the top of commit d50591b (whole run top_spread, ``runs/signoff_ninth.rst``)
the registers behind ``u_slice_2/clk`` and ``u_slice_3/clk`` lay 23.7 and
24.7 ps before the mean clock arrival of the spine's registers at SS, over
the 20 ps of skew between the levels that the slice's minimum output delay
of -20 ps covers (doc/budgets.rst). This record gives the cause, the change
to the top's flow (commit 365f11e), the layouts it gives, the whole runs of
both tops on them (top_order, top_eco_order) and the own checks of both
builds. The slice, the late change's slice, their outlines, pins and budgets
did not change.

Cause
-----

The top's post-tree step sourced ``slice_clock.tcl`` first: it builds a
buffered branch from the clock port to each slice's clock pin and delays the
register tree's root, or the branches, by whole stages until the slices'
registers and the spine's registers meet as nearly as the slow and the fast
corner allow together. ``clock_spread.tcl`` ran last and moved 493 of the
495 large clock buffers, inverters and gates onto the grid's via columns,
by 1.8 um on average. The move made the spine's registers about 19 ps later
at SS (mean 818.5 ps against 799.7 ps on top_fix), nothing balanced the
branches again, and the balance that the flow printed was the one from
before the move.

Change
------

``LEVEL_POST_CTS_TCL`` in ``flow/prawn_mla/config.mk`` now names
``clock_spread.tcl`` first, then ``slice_clock.tcl`` and
``port_buffers.tcl`` (commit 365f11e). The large clock cells of the tree
builder's tree are set on the via columns first; the slices' branches are
then built and balanced against the register tree as the move leaves it.
The branches' own buffers (four branches of 9 stages) and the 16 buffers
that delay the register tree's root are built after the move and are not
moved, so the move now counts 443 cells in place of 495:

.. code-block:: text

   [INFO FLW-0532] 443 large clock cells (drive 5 or more) on 23 via columns, 441 of them moved, by 1.59 um on average and 5.83 um at most
   [INFO FLW-0518] slice clock branches: 520.9 um each, 9 stages
   [INFO FLW-0516] slice clock round 17: slices' registers less the spine's 5.6 ps at the slow corner, -15.2 ps at the fast corner
   [INFO FLW-0517] slice clock pin u_slice_0/clk: arrival 393.0 ps at the slow corner
   [INFO FLW-0517] slice clock pin u_slice_1/clk: arrival 397.1 ps at the slow corner
   [INFO FLW-0517] slice clock pin u_slice_2/clk: arrival 392.8 ps at the slow corner
   [INFO FLW-0517] slice clock pin u_slice_3/clk: arrival 397.3 ps at the slow corner

This is the trial of ``runs/signoff_ninth.rst`` (Top clock skew), which the
same build repeats exactly: the flow's slack after the closure ECO and the
clock check on the flow's extraction give the same figures.

On the way, ``make prawn_mla_eco-final`` kept the late change's copy of
the old top, since its copy of the closed database was an order-only
prerequisite; the copy and its frozen DEF now depend on the closed database
(commit 1e030a1), and the copy was made again from the new top.

The layouts
-----------

Built in ``/work/main`` on commit 365f11e with ``PNR_THREADS=4``:

==================================  ===================================================
make target                         result (flow's extraction, after the closure ECO)
==================================  ===================================================
``prawn_mla-final``                 setup +14.4 ps, hold +8.4 ps, 0 slew misses
                                    (d50591b: +27.9 ps, +5.1 ps)
``prawn_mla_eco-final``             the top above with the ECO slice's GDS (commit
                                    1e030a1)
slices                              not built again: the frozen and the late change's
                                    slice are those of slice_fix and slice_eco_fix
==================================  ===================================================

The clock check on the flow's extraction of the new top
(``make clock-skew-prawn_mla`` with the SPEF of ``make
prawn_mla-route-timing``) read the slices' registers from +0.1 to -17.0 ps
of the spine's mean at SS and from -0.8 to -11.9 ps at FF (d50591b: -31.6
and -24.1 ps at the worst slice).

The CI's top steps (``top_flow``, ``top_floorplan``, ``top_scan_shift``,
``top_route``, ``top_route_check``, ``top_route_timing``, ``top_equiv``) ran
on a clean clone of 1e030a1 with ``scripts/ci.sh``'s commands, on the slice
views of the clone's last CI rehearsal: all pass. ``top_route_timing``
reads setup +66.3 ps at SS and hold +0.1 ps at FF on the routed top before
its closure ECO (d50591b: +45.0 ps, +0.4 ps). The hold margin of that step
is thin: a change of the top's flow that costs it 0.1 ps fails CI, although
the closure ECO then repairs the layout that sign-off reads.

Whole runs
----------

One at a time from ``/work/main``, ``signoff run signoff/NAME.toml -j 8
--out build/signoff/NAME --record``; the peak is the machine's memory in
use, sampled every 5 s, with the own checks below running beside the runs.

=================  ====  =========  ===========  ==========================================
run                -j    time       peak memory  verdict
=================  ====  =========  ===========  ==========================================
top_order          8     83 min     38.0 GB      SIGNOFF OPEN: 27 pass; open ir, mutants
top_eco_order      8     77 min     40.2 GB      SIGNOFF OPEN: 28 pass; open ir, mutants
=================  ====  =========  ===========  ==========================================

Neither slice was run again: their DEF, GDS and synthesized netlists are
those that slice_fix and slice_eco_fix read (both SIGNOFF PASS,
``runs/signoff_eighth.rst`` and ``runs/signoff_ninth.rst``), and neither
their sources nor their flow changed since.

top_order (``prawn_mla``): setup +20.4 ps at SS (``out_ready`` to
``u_output.nan_sent``), hold +7.8 ps at FF (``u_quantizer.ql_scale[2]`` to
the scan input of ``u_quantizer.b_data[0]``), clock slew 46.4 ps, port skew
12.0 ps in mode func at SS (at most 45.05 ps), 805.6 mW with the slices' own runs, cell area 10,103 um2. The drop
check and the mutants read what they read on top_spread: the drop check's
block model sets its figure at the slices, and the mutants' survivors are
the same seven.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 280 s
   PASS  macros       11 of 11 items passed, 974 s
   OPEN  ir           0 of 2 items passed, 1799 s
           fail drop/VDD: 3.9901 % (at most 1.5), 27.9 mV at u_slice_1 (379.296, 128.877)
           fail drop/VSS: 2.8043 % (at most 1.5), 19.6 mV at u_slice_2 (86.4, 389.883)
   PASS  routing      6 of 6 items passed, 2185 s
   OPEN  mutants      1 of 2 items passed, 2854 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN prawn_mla (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

top_eco_order (``prawn_mla_eco``, the frozen top's layout with the ECO
slice): setup and hold equal top_order's (+20.4 ps, +7.8 ps), clock slew
46.4 ps, 806.5 mW; the frozen check passes (24 of 24 items), and the
mutants' survivors are top_eco_spread's six (0, 11, 14, 15, 17 and 28).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 401 s
   PASS  frozen       24 of 24 items passed, 430 s
   PASS  gatesim      24 of 24 items passed, 1926 s
   PASS  lvs          7 of 7 items passed, 1938 s
   OPEN  ir           0 of 2 items passed, 2001 s
           fail drop/VDD: 3.9956 % (at most 1.5), 28 mV at u_slice_1 (379.296, 128.877)
           fail drop/VSS: 2.8081 % (at most 1.5), 19.7 mV at u_slice_2 (86.4, 389.883)
   PASS  clocks       16 of 16 items passed, 2214 s
   OPEN  mutants      1 of 2 items passed, 2868 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4592 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN prawn_mla_eco (not signed off): 28 passed; open: mutants, ir; not applicable: antenna, rebuilt, faults, record

Both runs wrote their figures into ``runs/signoff.csv`` (``--record``).

Top clock skew
--------------

``make clock-skew-prawn_mla`` on top_order's extraction: the spine's
registers' mean clock arrival is 804.9 ps at SS and 463.3 ps at FF, and
each slice's registers (its clock pin plus the slice's insertion delay from
its own result) lie:

.. code-block:: text

   u_slice_0/clk: pin 408.7 ps, slice registers 807.2 ps, +2.3 ps from the spine's mean (pass)
   u_slice_1/clk: pin 403.5 ps, slice registers 802.0 ps, -2.9 ps from the spine's mean (pass)
   u_slice_2/clk: pin 397.0 ps, slice registers 795.5 ps, -9.4 ps from the spine's mean (pass)
   u_slice_3/clk: pin 396.1 ps, slice registers 794.6 ps, -10.3 ps from the spine's mean (pass)
   CLOCK PASS: prawn_mla at SS
   u_slice_0/clk: pin 237.9 ps, slice registers 464.1 ps, +0.8 ps from the spine's mean (pass)
   u_slice_1/clk: pin 233.6 ps, slice registers 459.8 ps, -3.5 ps from the spine's mean (pass)
   u_slice_2/clk: pin 229.5 ps, slice registers 455.7 ps, -7.6 ps from the spine's mean (pass)
   u_slice_3/clk: pin 229.4 ps, slice registers 455.6 ps, -7.7 ps from the spine's mean (pass)
   CLOCK PASS: prawn_mla at FF

On top_eco_order's extraction, with the late change's slice views, the
spine's mean is the same (804.9 ps at SS, 463.3 ps at FF), and the slices'
registers lie from +4.0 to -8.6 ps of it at SS (``u_slice_3`` the
earliest) and from +1.6 to -6.9 ps at FF: ``CLOCK PASS`` at both corners.

Rows ``engine_clock_skew`` and ``eco_clock_top`` are gone from
``signoff/pending``. The mend was the first attempt.

Top static drop stand-in
------------------------

``make ir-standin NAME=prawn_mla`` on top_order's drop check; ``NAME=prawn_mla_eco``
on top_eco_order's:

==============  ======  ======  ======  ======  ======  ======  ======
run             VDD     VDD     VDD     VSS     VSS     VSS     result
                worst   spine   slices  worst   spine   slices
==============  ======  ======  ======  ======  ======  ======  ======
lumped          3.990%  --      3.990%  2.804%  --      2.804%  FAIL
even            0.906%  0.872%  0.906%  0.929%  0.829%  0.929%  PASS
current map     2.006%  0.904%  2.006%  2.636%  0.876%  2.636%  FAIL
late, even      0.907%  0.872%  0.907%  0.931%  0.829%  0.931%  PASS
late, map       2.007%  0.904%  2.007%  2.637%  0.876%  2.637%  FAIL
==============  ======  ======  ======  ======  ======  ======  ======

.. code-block:: text

   VDD: 0.906% worst, spine 0.872% at rebuffer11117, slices 0.906% at Node_M6_460000_516399 (u_slice_3), limit 1.5%
   VSS: 0.929% worst, spine 0.829% at {u_tile_buffer.g_sram[5].u_tb.u_macro}, slices 0.929% at Node_M6_1176_1593 (u_slice_0), limit 1.5%
   result: PASS

The slices' branch buffers, which are no longer moved onto the via columns,
do not set the spine's worst node: it is a repair buffer on VDD and an SRAM
of the tile buffer on VSS (top_spread: 0.949% and 0.880%). The current-map
case is unchanged at the slices, where its figure arises (rows
``frozen_ir_standin_map``, ``eco_ir_standin_map``).

Own checks
----------

The commands of ``scripts/signoff_all.sh`` on the final layouts of both
builds (``CHECK_THREADS=2``):

==========================  ======  ==================================================================
check                       result  figures
==========================  ======  ==================================================================
scan shift, top             pass    284 chains of 109 to 484 flops, 123,559 scan flops (late change
                                    124,107)
flat timing, both levels    pass    SS func setup +4.5 ps, FF func hold +8.4 ps (late change +4.7 ps,
                                    +5.2 ps)
routed floorplan rules,     pass    both builds, 0 misses
top
SLVT share                  pass    engine 7.01% of 563,602 cells (late change 7.06% of 570,038)
top clock skew              pass    slices' registers +2.3 to -10.3 ps from the spine's mean at SS,
                                    +0.8 to -7.7 ps at FF
late change's top clock     pass    slices' registers +4.0 to -8.6 ps from the spine's mean at SS,
skew                                +1.6 to -6.9 ps at FF
idle power, whole engine    pass    4.442 mW idle against 318.5 mW full load at TT (1.4%), standard
                                    cells, macros left out; estimate (late change 4.519 of 319.4 mW,
                                    1.4%)
stand-in, even              pass    0.906% / 0.929% (late change 0.907% / 0.931%)
stand-in, current map       FAIL    2.006% / 2.636%, listed (late change 2.007% / 2.637%)
==========================  ======  ==================================================================

The slices' own checks (scan shift, floorplan rules, SLVT share, clock
skew) and the four-state reset check were not run again: the slices'
netlists and layouts and the RTL did not change. Their figures stand in
``runs/signoff_ninth.rst``, among them the late change's slice clock-skew
miss (row ``eco_clock_slice``).

The AHB crossing paths on the routed top, with a scratch static timing
script (``report_checks`` from each toggle register's clock pin on the top's
netlist with top_order's SS extraction and the constraints' ``set_max_delay
900 -ignore_clock_latency``, clock-to-output included): 145.5 ps for the
request and 163.3 ps for the acknowledge (d50591b: 136.3 and 131.0 ps),
together 308.8 ps, under the 438 ps that the access bound of
``doc/clocking.rst`` needs.

Not run
-------

* ``make signoff`` as one run on one commit (release 1.0), and the
  hand-off. The steps above were run one at a time with the same commands.
* The sign-off runs of both slices, whose inputs did not change (above).
* CI proper, which runs when the work lands. ``.ci/run`` with an empty
  HOME on a clean clone of commit 4217c5f (the records and documents of
  this change) took 35 minutes: 24 steps passed, none failed, and
  ``slice_equiv`` was open under its row (INCONCLUSIVE after 15 minutes);
  its ``top_route_timing`` read setup +66.3 ps at SS and hold +0.1 ps at
  FF, as the top steps above.
