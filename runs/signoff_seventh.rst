Whole sign-off runs with --record, and the top's clock branches
===============================================================

The runs of this record judge the layouts that the flow of commit 0557f80
built for the slice (the closed route of ``runs/slice_route_fourth.rst``,
run d, with the closure ECO's margins in ps), and the top that the flow of
commit 5e1cca8 built on that slice's views: the same top flow, with the
slice clock branches drawn to one length (below). Every whole run here ran
alone on the build machine (15 cores, 47 GB), with ``-j 4``; its peak memory
is the machine's memory in use, sampled every 5 s while it ran.

The locked limits of this revision share the static drop evenly, 1.5% in
the slice and 1.5% at the top (commit ecb66a5).

Slice, whole run slice_rec
--------------------------

``signoff run signoff/prawn_slice.toml -j 4 --record``, on the slice layout
of commit 0557f80 (checkout of commit ecb66a5): 77 minutes, peak memory in
use 28.0 GB.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 3615 s
           drop/VDD: 1.3929 % (at most 1.5), 9.75 mV at clkbuf_leaf_370__2393_ (133.218, 125.55)
           drop/VSS: 1.3017 % (at most 1.5), 9.11 mV at clkbuf_leaf_348__2393_ (128.574, 125.82)
   PASS  drc          3 of 3 items passed, 4238 s
   PASS  mutants      2 of 2 items passed, 4595 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_token_cycles=36 bench_lanes=64 ... synth_cells=1.0341e+05 die_area_um2=44603 core_area_um2=43677 cell_area_um2=20825 wire_length_um=1.016e+06 power_mw=175.16 period_ns=0.901 setup_slack_ns=0.002915 hold_slack_ns=0.004374 timed_endpoints=1.1991e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS prawn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes: lock, placement, size, structure, grid, design, equiv,
lvs, crossings, electrical, slack, corners, rtl, macros, bench, coverage,
routing, exceptions, constrained, clocks, sdc, power, ir, gatesim, drc,
mutants and goals. Slack: setup +2.9 ps at SS (func), hold +4.4 ps at FF,
the worst hold at the input ``bk_data[34]``. Clocks: slew at TT 27.0 ps of
60 ps, port-register skew 15.2 ps at SS of 45 ps. The static drop, 1.39% on
VDD and 1.30% on VSS, lies within the slice's 1.5%. Power (175.2 mW) and the
drop rest on the typical-only SRAM and register-file models and are
estimates. The 19 figures are the rows of ``runs/signoff.csv`` for
``prawn_slice``.

Top clock branches, equal length (build top_k)
----------------------------------------------

On the top of commit 0557f80 the own clock check (``make
clock-skew-prawn_mla``) found the slices' registers 21.5, 20.8 and 22.0 ps
from the spine's mean at FF, over the 20 ps that the slice's -20 ps output
hold budget covers, while at SS all four lay within 11.8 ps. The branches
were the cause: ``u_slice_0`` and ``u_slice_1`` (south) had about 115 um of
branch wire in four stages and seven buffers of padding, ``u_slice_2`` and
``u_slice_3`` (north) about 500 um in four stages. Balanced at SS, the
padded branches arrived 30 to 43 ps early at FF, where a buffer is nearly
twice as fast and the wire is not.

``flow/prawn_mla/slice_clock.tcl`` now draws all four branches to the
length of the longest: the south branches run up the spine's axis past
their pin's row and turn back, so that each has the same wire, and each
branch has one ``BUFx12f`` stage every 60 um (9 stages of 514 um). The
balance of the slices against the spine's registers is unchanged.

Build top_k: ``make prawn_mla-final PNR_THREADS=4`` on the slice views of
the layout above (5.5 minutes from synthesis to GDS). The closure ECO ended
at setup +30.7 ps and hold +6.6 ps on the flow's extraction.

======================  =======================  =========================
check                   top of 0557f80           top_k
======================  =======================  =========================
slice pins at SS        325.0 to 341.9 ps        387.4 to 394.4 ps
slice pins at FF        176.0 to 219.5 ps        221.7 to 226.2 ps
slices vs spine, SS     -5.3 to +11.8 ps         -15.0 to -8.0 ps
slices vs spine, FF     -21.5 to +22.0 ps        -15.8 to -11.3 ps
own clock check         FAIL at FF               PASS at SS and FF
======================  =======================  =========================

The top_k figures come from ``make clock-skew-prawn_mla`` on the flow's
extraction of the top (one RC set for both corners), with the slice's
insertion delay from ``make clock-skew-prawn_slice`` on sign-off's
extraction of the slice (run slice_rec): 398.5 ps at SS, 226.2 ps at FF.

Flat timing across both levels on top_k (``make flat-timing``, the flow's
extraction of both layouts) passes in all four runs:

.. code-block:: text

   FLAT PASS: SS func: max wns 4.5 ps, min wns 16.2 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: FF func: max wns 95.1 ps, min wns 6.7 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: SS shift: max wns 465.6 ps, min wns 16.2 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: FF shift: max wns 673.2 ps, min wns 6.7 ps, max tns 0.0 ps, min tns 0.0 ps

Late change: the patched bench's registers run
----------------------------------------------

The ECO configurations read the patched copy's design description (commit
98561f7), so sign-off's bench check ran the patched bench on the patched
RTL for the first time: ``signoff run signoff/prawn_slice_eco.toml --only
bench`` failed one run of 15:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 81 s
           fail run/test=registers,cases=cases: BENCH FAIL at 2574.595 ns: SINK[0] sequence: SCALE ffff0000, SINK ff800000, ID 504d4c41, SINK after a write 0000ffff; expected ffff0000, 0, 504d4c41, 0

The pipelined SINK sequence of the registers run was added to the frozen
bench (commit 111a9b3) after ``eco/tb.patch`` was written, and expected the
frozen reserved reads of 0. The patch now expects the value that SINK[h]
holds and the complement written to it, and writes the head's sink back
afterwards (commit 5e15672). The same check then passed 15 of 15 runs
(``so_eco_bench2``). The bench had not failed in ``make eco-bench`` because
that target ran before commit 111a9b3.

Top, whole run top_rec
----------------------

``signoff run signoff/prawn_mla.toml -j 4 --record`` on top_k, with the
slice's run slice_rec under ``build/signoff/prawn_slice`` for the level
check: 130 minutes (the DRC check alone about 55), peak memory in use 32.7 GB. While its DRC check ran (the
last 40 minutes, about 14 GB in use), the static drop experiments below ran
beside it, each a single solver of about 1 to 3 GB.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 814 s
   PASS  lvs          7 of 7 items passed, 1375 s
   PASS  clocks       16 of 16 items passed, 1960 s
   PASS  routing      6 of 6 items passed, 2231 s
   FAIL  ir           0 of 2 items passed, 2456 s
           fail drop/VDD: 3.9901 % (at most 1.5), 27.9 mV at u_slice_1 (379.296, 128.877)
           fail drop/VSS: 2.8043 % (at most 1.5), 19.6 mV at u_slice_2 (86.4, 389.883)
   PASS  gatesim      24 of 24 items passed, 2876 s
   OPEN  mutants      1 of 2 items passed, 4441 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 7796 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=37029 die_area_um2=2.4142e+05 core_area_um2=59629 cell_area_um2=10144 wire_length_um=1.5837e+06 power_mw=805.56 period_ns=0.901 setup_slack_ns=0.028609 hold_slack_ns=0.003523 timed_endpoints=83761 exceptions=17 excepted_endpoints=1591 max_delays_ns=0.9 token_lane_cycles=2304
   SIGNOFF FAIL prawn_mla (not signed off): 27 passed; failed: ir; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the static drop passes or is open on its row: setup +28.6
ps at SS (``out_ready`` to ``u_output.out_last``), hold +3.5 ps at FF (at a
tile-buffer SRAM input), clock slew 41.2 ps at TT, port-register skew 15.2
ps at SS, LVS (the slices traced to their pins), DRC, routing, gate
simulation, and the level check, which reads the slice's run slice_rec as
PASS on the same GDS and RTL. The goals pass: 2,304 token-lane cycles, 64
lanes, and the die, 465.696 x 518.4 um = 241,416.8 um2 against 241,417. The mutant bar stays open on its 'tool:' row.
The static drop fails; the next section gives its cause, and the row
``prawn_mla:ir`` now holds it as a 'tool:' row, so the same run would end
OPEN. The 21 figures are the rows of ``runs/signoff.csv`` for
``prawn_mla``.

Top static drop
---------------

With the slice signed off, the top's power and drop checks count each slice
with its own run's power (175.2 mW, "each prawn_slice counts with the 175.2
mW of its own run"); the earlier top runs took the slice's power from its
typical view, and read 1.35% (top_whole_5). The engine then draws 0.806 W,
about 3.3 W/mm2, and the check reads 3.99% on VDD and 2.80% on VSS, each at
a slice instance.

The command's solver netlist of the top (written by the same solver,
``write_pg_spice``, on the run's own database) shows how a slice is fed: its
whole current enters one node, joined by 1 mOhm to one node on each of the
slice's 48 M6 pin stripes, at the instance's centre x (86.4 um in
``u_slice_0``). The current therefore runs along the 0.288 um stripes
(1.32 Ohm/um) from the nearest M7 straps to that x, and down one column of
the grid. For ``u_slice_0`` the nearest VDD straps lie 4.4 and 6.4 um from
it, the nearest VSS strap 1.0 um; for ``u_slice_1`` VDD 5.1 and 5.7 um, VSS
0.3 um. The drops follow those distances:

=====================================================  ==========  ==========
case (the command's solver on the run's database)      VDD         VSS
=====================================================  ==========  ==========
as run (top_rec)                                       3.99%       2.80%
slices at no power                                     0.85%       --
M8 and M9 at half their resistance                     3.51%       --
M7, V6 and V7 at half their resistance                 3.82%       --
M6 at half its resistance                              2.53%       --
VSS strap 0.3 um from the centre x (u_slice_1, 3)      --          1.63%
=====================================================  ==========  ==========

Half of M6's resistance alone removes most of the excess, and even a strap
0.3 um from the tap leaves 11.4 mV (1.63%), since all of a slice's 250 mA
then comes down one column of the grid. The real slice draws its current at
every M7 via over its area (16 straps by 48 stripes a net), as the spine's
cells do at about the same density; their worst node reads 1.36% in the same
run. The place and route tool's solver reads 0.93% on the same layout,
resistances and sources, but it does not show its model of a block, and it
reads the spine's cells at 0.41% where the command reads 1.36%, so it is no
stand-in. The row ``prawn_mla:ir`` is a 'tool:' row with these figures. A
grid with straps of both nets at each slice's centre x would shorten the
stripe path in the command's model, but not the single column; it was not
tried.

Equivalence of the routed frozen slice
--------------------------------------

``make equiv LEVEL=prawn_slice`` on the final netlist of the slice (the
layout of slice_rec) ended as before: INCONCLUSIVE (exit 2) after 15
minutes, "no relation between the registers was found; name the reset,
which may be rst_n=0". Its report counts 27,624 stores in the reference and
30,572 in the netlist (the 2,971 clock gates among them) and compares no
point. The ECO netlist of the same closed layout, with the same job keys
(mode replace, clock, scan_en held at 0, golden_x dont_care, clock gates as
enables) and the hints of its own synthesis, was proved in 59 s
(27,761 and 30,732 stores).

With the reset named (``EQUIV_RESET=rst_n=0``, commit 4fd4725) the checker
refused the job, "this mode needs reset_cycles" (exit 4). With
``reset_cycles: 8`` (the slice's reset passes two flops, its clock gates
need three edges low) the run was still searching at 420 s of its 3,600 s
budget when it was stopped to leave the machine to the top's whole run, so
no setup has decided the frozen netlist yet. The row ``slice_equiv`` stays
open; sign-off's own equiv and rtl checks pass on this netlist (slice_rec).

Late change's slice, whole run slice_eco_rec
--------------------------------------------

``signoff run signoff/prawn_slice_eco.toml -j 4 --record`` on the ECO slice
of ``runs/slice_eco_stage.rst`` (built on the closed slice of slice_rec), with
the patched copy's design description: 70 minutes, peak memory in use
32.2 GB.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 337 s
           note: placement: frozen.except allows 1029 changes
   ERROR power        0 of 1 items passed, 396 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
   ERROR ir           0 of 1 items passed, 396 s
   PASS  bench        15 of 15 items passed, 615 s
   PASS  slack        36 of 36 items passed, 643 s
   PASS  rtl          7 of 7 items passed, 1582 s
   FAIL  clocks       8 of 10 items passed, 2007 s
           fail slew/func/TT: 90.493 ps (at most 60), u_attend.u_softmax.sink_register[2][3]$_DFFE_PP_/CLK; 91 of 27738 pins over
           fail slew/shift/TT: 90.493 ps (at most 60), u_attend.u_softmax.sink_register[2][3]$_DFFE_PP_/CLK; 91 of 27738 pins over
   PASS  gatesim      24 of 24 items passed, 3708 s
   PASS  drc          3 of 3 items passed, 3820 s
   PASS  mutants      2 of 2 items passed, 4183 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=1.0411e+05 die_area_um2=44603 core_area_um2=43677 cell_area_um2=20994 wire_length_um=1.0568e+06 period_ns=0.901 setup_slack_ns=0.002963 hold_slack_ns=0.004822 timed_endpoints=1.205e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL prawn_slice_eco (not signed off): 26 passed; failed: power, ir, clocks; not applicable: antenna, rebuilt, levels, faults, record

The ECO netlist is judged against the patched RTL for the first time: the
equiv, rtl, bench (15 of 15, the sink run as an extra bench), coverage,
gate simulation and mutant checks pass, as do frozen (outline, pins, pin
order, ports and the unchanged cells' placement, 12 of 12), LVS, DRC,
routing, electrical and slack (setup +3.0 ps, hold +4.8 ps).

Two things fail:

* Clock slew at TT, 90.5 ps against 60 ps on 91 clock pins, all at the new
  registers behind the 80 clock gates that the ECO stage adds. The stage
  taps up to six ICGx5 gates on one leaf net of the tree, and the closure
  repair that follows mends data slew alone. Row ``prawn_slice_eco:clocks``.
* Power and static drop ended with an error: the configuration named the
  workload run ``test=workload``, while every run of the patched bench carries
  ``+cases=`` for the patched cases. Commit 169d318 names the run by its
  plusargs. A partial run of power and ir on it (so_eco_pwr) was started
  after the whole run and had not ended when this record was written; the
  rows ``prawn_slice_eco:power`` and ``prawn_slice_eco:ir`` hold both checks.

The 18 recorded figures (no power figure) are the rows of
``runs/signoff.csv`` for ``prawn_slice_eco``.
