Top laid out with the large clock cells on the grid's via columns
=================================================================

The top of commit 11a505c (whole run top_fix, ``runs/signoff_eighth.rst``)
missed the top's 1.5% share of the static drop in the stand-in with each
slice's current spread evenly over its strap crossings: 1.231% on VDD and
1.592% on VSS, both at the spine's clock buffer ``clkbuf_2_1_0_clk``. This
record gives the cause found in that run's data, the change to the top's
flow (commit d50591b), and the whole runs and own checks on the layouts that
it gives. The slice and the late change's ECO stage did not change.

Cause
-----

The stand-in's solution on top_fix (``make ir-standin NAME=prawn_mla``,
even load), read node by node with a scratch script around
``scripts/ir_standin.py``'s solver, shows where the drop arises. The worst
spine cells on VSS lie in two clusters of clock-tree cells on the spine's
axis:

.. code-block:: text

   1.592% clkbuf_2_1_0_clk              BUFx12f  (235.1, 286.2)  0.022 mW
   1.474% clkbuf_leaf_2__10481_         BUFx12f  (235.9, 286.2)  0.030 mW
   1.281% clkbuf_0_u_scheduler__02297_  BUFx16f  (236.6, 286.2)  0.036 mW
   1.351% clkbuf_leaf_80_clk            BUFx6f   (235.2, 349.9)  0.014 mW
   1.351% macro_clkfeed_214815          BUFx6f   (235.3, 349.9)  0.014 mW

Within 3 um of the worst cell, the nodes of each layer read:

=====  ===============
layer  drop on VSS
=====  ===============
M1     0.35% to 1.59%
M2     0.35% to 1.59%
M3     0.36% to 0.65%
M4     0.35% to 0.50%
M5     0.35% to 0.41%
M6     0.33% to 0.36%
M7     0.30%
M8     0.31% to 0.34%
M9     0.29% to 0.31%
=====  ===============

The mesh from M9 down to M5 accounts for about 0.35% at that place (the
largest M5 drop in the spine is 0.76%); the other 1.24% arises in the 18 nm
M1 and M2 rails, which reach M5 only where an M5 stripe of their net crosses
them, every 5.4 um. Three large buffers of the tree (0.088 mW together,
ten to forty times a logic cell each) stood side by side on one rail
midway between two such crossings. With the current of the two neighbours
taken out of the same solve, ``clkbuf_2_1_0_clk`` read 0.829%. The cause is
therefore the placement of the large tree cells, several on one stretch of
rail away from the stripes, and not the centre band as such: the second
cluster, 64 um further north, read 1.351%. The tree builder places each
buffer at the centroid of its sinks, and the centroids of the spine's
subtrees lie together near its axis.

Change
------

``flow/prawn_mla/clock_spread.tcl`` (commit d50591b), the last of the top's
post-tree scripts, after the slice branches and port buffers: every buffer,
inverter and clock gate of drive 5 or more that drives a clock net (495
cells) is set with its centre between a VDD and a VSS stripe of M5, with no
other such cell on either of its rails in that column, at the free place
nearest to where the tree builder put it (at most 4 columns and 40 rows
away), and held there while the other cells are legalised. On the top of
this record the cells moved 1.79 um on average and 11.19 um at most, and
none was left unplaced:

.. code-block:: text

   [INFO FLW-0532] 495 large clock cells (drive 5 or more) on 23 via columns, 493 of them moved, by 1.79 um on average and 11.19 um at most

Before the new layout, the change was judged on the top_fix database after
the clock tree (``4_cts.odb``) with a scratch estimate: the stand-in's grid
netlist written from that database with top_fix's drop-check settings and
instance power (by instance name), solved as the even stand-in. Unchanged,
it read 1.647% on VSS at ``clkbuf_2_1_0_clk``, near the routed layout's
1.592%; with the script applied, 0.818% at an SRAM, 0.72% at spine logic.
The same estimate on the new routed top, with 68,636 of its 70,928
instances found in top_fix's power list, read 0.861% on VDD and 0.858% on
VSS, at logic cells of the broadcast and the intake.

The layouts
-----------

Built in ``/work/main`` on commit d50591b with ``PNR_THREADS=4`` and
``SYNTH_THREADS=4``:

==================================  ===================================================
make target                         result (flow's extraction, after the closure ECO)
==================================  ===================================================
``prawn_slice-final``, ``-views``   kept from 11a505c: the slice's DEF, GDS and
                                    synthesized netlist have the SHA-256 sums that
                                    slice_fix read (``b2693d8f...``, ``f27f4bcf...``,
                                    ``122f8061...``)
``prawn_mla-final``                 setup +27.9 ps, hold +5.1 ps, 0 slew misses
                                    (11a505c: +43.6 ps, +8.2 ps)
``eco-designs``,                    rebuilt from an empty folder: setup +4.9 ps,
``prawn_slice_eco-final``,          hold +5.1 ps, as on 11a505c
``-views``
``prawn_mla_eco-final``             the top above with the ECO slice's GDS
==================================  ===================================================

The CI's top steps (``top_flow``, ``top_floorplan``, ``top_scan_shift``,
``top_route``, ``top_route_check``, ``top_route_timing``, ``top_equiv``) ran
on a clean clone of d50591b with ``scripts/ci.sh``'s commands, on the slice
views of the clone's last CI rehearsal: all pass. ``top_route_timing``
reads setup +45.0 ps at SS and hold +0.4 ps at FF on the routed top before
its closure ECO (89bd1e3: +70.3 ps, +3.6 ps).

Whole runs
----------

One at a time from ``/work/main``, ``signoff run signoff/NAME.toml -j N
--out build/signoff/NAME --record``; the peak is the machine's memory in
use, sampled every 5 s. The project's own checks, the CI's top steps and
the trial build below ran beside them at times.

=================  ====  =========  ===========  ==========================================
run                -j    time       peak memory  verdict
=================  ====  =========  ===========  ==========================================
slice_eco_fix      4     103 min    37.0 GB      SIGNOFF PASS, 29 checks
top_spread         6     91 min     32.0 GB      SIGNOFF OPEN: 27 pass; open ir, mutants
top_eco_spread     6     102 min    33.6 GB      SIGNOFF OPEN: 28 pass; open ir, mutants
=================  ====  =========  ===========  ==========================================

The frozen slice was not run again: its DEF, GDS and synthesized netlist
are byte for byte those that slice_fix read (SIGNOFF PASS, 28 checks,
``runs/signoff_eighth.rst``), and neither its sources nor its flow changed
since.

slice_eco_fix (``prawn_slice_eco``): every check passes, the frozen check
among them (12 of 12 items, 1,022 changes allowed by the except list).
Setup +2.6 ps at SS, hold +2.9 ps at FF, clock slew 38.5 ps at TT, port
skew 35.3 ps at SS (at most 45.05 ps), 175.4 mW, drop 1.39%, mutants 100%.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 397 s
   PASS  slack        36 of 36 items passed, 738 s
   PASS  ir           2 of 2 items passed, 4346 s
   PASS  drc          3 of 3 items passed, 5765 s
   PASS  gatesim      24 of 24 items passed, 5779 s
   PASS  mutants      2 of 2 items passed, 6156 s
   SIGNOFF PASS prawn_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

top_spread (``prawn_mla``): setup +28.0 ps at SS (``out_ready`` to
``u_output.pack_nan``), hold +5.1 ps at FF (``u_scheduler.read_beat[147]``
to the scan input of ``u_intake.w_data[1]``), clock slew 45.8 ps, 805.7 mW with
the slices' own runs, cell area 10,062 um2. The drop check reads what it
read on top_fix, since its block model sets the figure at the slices; the
mutants' survivors are top_fix's seven.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 421 s
   PASS  lvs          7 of 7 items passed, 1460 s
   PASS  clocks       16 of 16 items passed, 1654 s
   OPEN  ir           0 of 2 items passed, 1958 s
           fail drop/VDD: 3.9901 % (at most 1.5), 27.9 mV at u_slice_1 (379.296, 128.877)
           fail drop/VSS: 2.8044 % (at most 1.5), 19.6 mV at u_slice_2 (86.4, 389.883)
   PASS  gatesim      24 of 24 items passed, 2270 s
   OPEN  mutants      1 of 2 items passed, 3153 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5432 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN prawn_mla (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

top_eco_spread (``prawn_mla_eco``, the frozen top's layout with the ECO
slice): setup and hold equal top_spread's (+28.0 ps, +5.1 ps), clock slew
45.8 ps, 806.6 mW; the frozen check passes (24 of 24 items), and the
mutants' survivors are the six of the partial run so_mlaeco_fn.

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 301 s
   PASS  slack        36 of 36 items passed, 500 s
   PASS  lvs          7 of 7 items passed, 1779 s
   PASS  clocks       16 of 16 items passed, 1922 s
   OPEN  ir           0 of 2 items passed, 2154 s
           fail drop/VDD: 3.9956 % (at most 1.5), 28 mV at u_slice_1 (379.296, 128.877)
           fail drop/VSS: 2.8081 % (at most 1.5), 19.7 mV at u_slice_2 (86.4, 389.883)
   PASS  gatesim      24 of 24 items passed, 2427 s
   OPEN  mutants      1 of 2 items passed, 3915 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 6084 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN prawn_mla_eco (not signed off): 28 passed; open: mutants, ir; not applicable: antenna, rebuilt, faults, record

The four runs wrote their figures into ``runs/signoff.csv`` (``--record``).

Top static drop stand-in
------------------------

``make ir-standin NAME=prawn_mla`` on top_spread's drop check (netlists
written in 3 minutes, each solve under a minute); ``NAME=prawn_mla_eco``
on top_eco_spread's reads 0.949% / 0.931% even and 2.007% / 2.637% with
slice_eco_fix's current map:

==============  ======  ======  ======  ======  ======  ======  ======
run             VDD     VDD     VDD     VSS     VSS     VSS     result
                worst   spine   slices  worst   spine   slices
==============  ======  ======  ======  ======  ======  ======  ======
lumped          3.990%  --      3.990%  2.804%  --      2.804%  FAIL
even            0.949%  0.949%  0.906%  0.929%  0.880%  0.929%  PASS
current map     2.006%  0.982%  2.006%  2.636%  0.897%  2.636%  FAIL
top_fix, even   1.231%  1.231%  0.906%  1.592%  1.592%  0.929%  FAIL
==============  ======  ======  ======  ======  ======  ======  ======

.. code-block:: text

   VDD: spine worst 0.949% at ITermNode_M1_230958_259470 (load_slew30025)
   VSS: spine worst 0.880% at ITermNode_M1_231120_193860 (u_broadcast._1315_)
   result: PASS

The spine's worst cells are now logic buffers and inverters near the die's
centre, and on VSS a slice corner is the worst node. The current-map case
is unchanged at the slices, where its figure arises (row
``frozen_ir_standin_map``); rows ``frozen_ir_standin`` and ``eco_ir_standin`` are gone.

Own checks
----------

The commands of ``scripts/signoff_all.sh`` on the final layouts of both
builds (``CHECK_THREADS=3``, clock and power checks 2):

==========================  ======  ==================================================================
check                       result  figures
==========================  ======  ==================================================================
scan shift, slice           pass    64 chains of 431 to 432 flops (late change 431 to 479)
scan shift, top             pass    284 chains of 109 to 484 flops, 123,559 scan flops (late change
                                    124,107)
four-state reset            pass    frozen and late change; the early probe fails as it must
flat timing, both levels    pass    SS func setup +4.5 ps, FF func hold +5.1 ps (late change +4.7 ps,
                                    +5.1 ps)
routed floorplan rules      pass    slice and top, both builds, 0 misses
SLVT share                  pass    engine 7.03% of 563,508 cells (late change 7.08% of 569,944)
slice clock skew            pass    port registers within +15.5 ps at SS and -17.8 ps at FF
late change's slice clock   FAIL    port register ``u_ingress.cfg_wdata_q[18]`` +34.9 ps at SS, over
skew                                30 ps; -18.5 ps at FF; listed (``eco_clock_slice``)
top clock skew              FAIL    slices' registers 15.2 to 24.7 ps before the spine's mean (818.5
                                    ps) at SS, over 20 ps at u_slice_2 and u_slice_3; 10.0 to 19.4 ps
                                    at FF; boundary registers within 20.8 ps; listed
                                    (``engine_clock_skew``)
late change's top clock     FAIL    slices' registers 13.5 to 23.0 ps before the spine's mean at SS,
skew                                over 20 ps at u_slice_2 and u_slice_3; within 18.6 ps at FF;
                                    listed (``eco_clock_top``)
idle power, whole engine    pass    4.439 mW idle against 318.6 mW full load at TT (1.4%), standard
                                    cells, macros left out; estimate (late change 4.516 of 319.5 mW,
                                    1.4%)
stand-in, even              pass    0.949% / 0.929% (late change 0.949% / 0.931%)
stand-in, current map       FAIL    2.006% / 2.636%, listed (late change 2.007% / 2.637%)
==========================  ======  ==================================================================

The AHB crossing paths on the routed top (``report_checks`` from the two
toggle registers, sign-off's SS extraction, as for ``doc/clocking.rst``):
136.3 ps for the request and 131.0 ps for the acknowledge (11a505c: 136.3
and 170.8 ps), together well under the 438 ps that the access bound needs.

The late change's idle power first ran with ``make signoff``'s step as it
stood, which took the frozen design description and sign-off configuration:
its power figures came out (4.516 mW idle, 319.5 mW full load, 1.4%), but
the bench on the netlist read ``ff800000`` (the sink registers' reset
value, -inf) at 0x140 and 0x17c where the frozen case expects zero, and the
check failed. ``make engine-power`` now takes ``ENGINE_DESIGN`` and
``ENGINE_SIGNOFF`` (commits 3c00316 and 24cb989), and the step passes the
patched copy's: 4.516 mW idle against 319.5 mW full load at TT (1.4%),
and the bench passes on the netlist.

Top clock skew
--------------

On top_fix the slices' registers lay within 5.7 ps of the spine's mean
(799.7 ps at SS). On top_spread the spine's mean is 818.5 ps at SS and
474.2 ps at FF, while the slices' clock pins arrive as before:

.. code-block:: text

   u_slice_0/clk: pin 401.5 ps, slice registers 800.0 ps, -18.5 ps from the spine's mean (pass)
   u_slice_1/clk: pin 404.8 ps, slice registers 803.3 ps, -15.2 ps from the spine's mean (pass)
   u_slice_2/clk: pin 396.3 ps, slice registers 794.8 ps, -23.7 ps from the spine's mean (fail)
   u_slice_3/clk: pin 395.3 ps, slice registers 793.8 ps, -24.7 ps from the spine's mean (fail)
   CLOCK FAIL: the registers behind u_slice_3/clk are -24.7 ps from the spine's mean, over 20 ps

``slice_clock.tcl`` balances the slices' branches against the spine's
register tree on the placed tree; ``clock_spread.tcl`` runs after it, and
moving the large tree cells makes the spine's registers about 19 ps later
at SS. The balance that the flow printed (slices less spine +8.7 ps at the
slow corner, -13.3 ps at the fast) was the one of top_fix, so the move was
not seen. The flat timing across both levels meets (above), and sign-off's
level check passes.

A trial on a branch of its own built the top with ``clock_spread.tcl``
ahead of ``slice_clock.tcl`` in ``LEVEL_POST_CTS_TCL``, in a scratch build
on the same slice views, and judged it with the flow's extraction (the
SPEF that ``make prawn_mla-route-timing`` writes from the final database)
in place of sign-off's:

=============================  ==================  ==================
figure                         top_spread layout   trial
=============================  ==================  ==================
top clock skew, SS (flow's     -31.6 ps (sign-off  -17.0 ps
extraction)                    extraction -24.7)
top clock skew, FF             -24.1 ps (-19.4)    -11.9 ps
flow's setup / hold after ECO  +27.9 / +5.1 ps     +14.4 / +8.4 ps
drop estimate, spine           0.86% / 0.86%       0.84% / 0.82%
=============================  ==================  ==================

The flow's extraction reads this check about 5 to 7 ps worse than
sign-off's on the same layout. The trial would meet the 20 ps budget, but
it is a new layout of the top, and whole runs of both tops (about 90
minutes each, one at a time) did not fit into this session beside the runs
above; it did not land.

Late change's slice clock skew
------------------------------

``make clock-skew-prawn_slice`` on slice_eco_fix's extraction: the mean
arrival is 400.2 ps at SS (frozen 398.5 ps), the latest register 498.5 ps
(frozen 437.0 ps), and the port register ``u_ingress.cfg_wdata_q[18]``
arrives 34.9 ps after the mean, over the 30 ps of ``doc/budgets.rst``. Its
leaf net is unchanged (11 loads), but two nets of the tree above it,
``clknet_5_0__f_clk`` and ``clknet_leaf_1_clk``, go from 3 to 5 loads each
in the ECO layout: the ECO stage taps its new clock gates and buffers onto
the tree above the leaves, which delays the registers below. Sign-off's
port-skew check reads 35.3 ps at the same register against its 45.05 ps.
This layout is the one of the earlier partial runs (so_eco_part2 read 35.3
ps there), so the miss is not new; it was not run through this check
before. A mend needs a new ECO stage and new whole runs of both late
change configurations; none was tried.

Not run
-------

* ``make signoff`` as one run on one commit (release 1.0), and the
  hand-off. The steps above were run one at a time with the same commands.
* The frozen slice's sign-off run, whose inputs did not change (above).
* Whole runs of the trial with ``clock_spread.tcl`` ahead of
  ``slice_clock.tcl``.
* CI on the commits after baa880c, which change the idle-power check, the
  step runner of ``make signoff``, documents and records; ``.ci/run`` with an
  empty HOME on a clean clone of baa880c passed 24 steps, none failed, and
  ``slice_equiv`` was open under its row (INCONCLUSIVE after 16 minutes).
