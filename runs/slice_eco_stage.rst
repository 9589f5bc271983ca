Slice ECO stage
===============

The physical ECO stage (``flow/prawn_slice/eco.mk``) takes a late RTL change
of the softmax unit into the routed slice without placing and routing it
again. This record covers its trial on a stand-in change, before the change
that it is built for was available, and then the sink logit change
(``eco/rtl.patch``) on the closed frozen slice.

Stand-in change
---------------

``eco/test/stage_trial.patch`` adds four 32-bit words to the softmax unit,
written at window addresses 4 to 7 on the free-running clock and read back
through ``read_data``, the unit's existing read register. It is a test of the
stage only. It gives new flops behind new clock gates, one existing register
whose fan-in changes through a mux, and logic of the window decode that
synthesis had merged with the slice's own registers.

Run
---

Everything ran in ``/work/wt-sinkeco/build`` on the frozen slice of the
landing checks of 45a39a0 (its synthesis, ``5_2_route.odb`` and router report
copied from that build, and the parasitics of the sign-off run
``slice_p1_check`` as the fallback), with four threads:

.. code-block:: text

   make prawn_slice_eco-views ECO_PATCHES=$PWD/eco/test/stage_trial.patch
   make prawn_slice_eco-equiv ECO_PATCHES=$PWD/eco/test/stage_trial.patch

The final run of the stage, from the frozen routed database to the views,
took 6.7 minutes:

==============================================  ==========
step                                            wall time
==============================================  ==========
synthesis of the patched RTL                    20 s
cone comparison (``eco/cones.py``)              12 s
netlist change, placement and route             182 s
extraction attempt and parasitics copy          17 s
timing, slew and hold repair (``eco.tcl``)      103 s
fill, final report and GDS                      58 s
views at SS, FF and TT, SPEF                    40 s
equivalence of the ECO netlist                  59 s
==============================================  ==========

Netlist change
--------------

The patched synthesis rebuilt the enable logic of the slice's root clock gate
in another form, although the patch does not touch it, so the comparison
simulates both netlists on 4,096 random patterns and compares the function of
every register input, clock gate enable, macro input and output port. It
found 128 new registers and 32 changed ones (``read_data[0]`` to
``read_data[31]``), and none removed. The same script on the frozen netlist
and a fresh synthesis of the frozen RTL found no change.

.. code-block:: text

   [INFO FLW-0638] ECO netlist: 150 logic cells, 20 clock gates and 128 registers added, 32 pins moved, 0 registers and 44 cells without load removed
   [INFO FLW-0651] repair of the new nets: 5 buffers added
   [INFO FLW-0639] placement: 303 new cells legalized, moved 4.25 um on average and 14.49 um at most; 0 other cells moved
   [INFO FLW-0649] 37 inputs of new cells moved to the nearest net of their signal's buffer tree
   [INFO FLW-0641] scan: 128 flops joined 5 chains (31 +47, 61 +44, 59 +6, 33 +25, 32 +6); 64 chains of 431 to 478 flops
   [INFO FLW-0642] 412 nets touched, 109 of them lose their wires, 4 clock branches take new loads

The new flops are SDFHx1 scan flops, as the floorplan's swap makes them, and
the new clock gates are ICGx5. The chain count stays at 64 and the longest
chain has 478 flops, under the limit of 500. The 44 cells removed are the
old read-back mux of ``read_data`` with its repair buffers.

Timing and route
----------------

Four trials led to the stage as it stands. Trials 2 to 4 were judged by
``signoff run --only slack,electrical -j 4`` on a copy of the slice's
sign-off file that names the ECO layout and the patched netlist (out folders
``sink_trial``, ``sink_trial2`` and ``sink_trial3``, 11 to 12 minutes each):

1. Every new load was connected to the driver of its signal and every new
   clock gate to the nearest leaf of the clock tree. The reset register then
   drove 40 loads directly, with a slew of 592 ps at SS, and the root clock
   gate's enable missed setup by 91.0 ps. The new flops took their clock
   167 ps after their chain neighbours, and their scan inputs missed hold by
   125.0 ps. Both figures come from a scratch session on the frozen layout's
   parasitics.
2. New loads tap the nearest net of the signal's buffer tree of the same
   polarity, new clock gates tap the tree where the unit's own gates do, and
   new flops join the chains in groups by clock net. Sign-off found the new
   ICGx1 gates 133 ps slow behind a leaf that had taken all 20 of them.
3. New clock gates are ICGx5, whose clock pin load is that of ICGx1, at most
   six on one net of the tree, and repair no longer reads the frozen
   layout's parasitics for the nets whose pins changed
   (``eco/spef_drop.py``). Sign-off then found the read-back select, a
   NAND2x1 with 32 loads that synthesis leaves to layout, at 355 ps of slew.
4. The new nets are buffered and sized with the flow's slew margin of 20%
   before they are legalized, with every other cell and net held.

=========================  ==============  ==============  ==============  ==============
figure                     frozen slice    trial 2         trial 3         trial 4
=========================  ==============  ==============  ==============  ==============
setup at SS (sign-off)     +5.4 ps         -10.0 ps        -60.0 ps        -7.5 ps
hold (sign-off)            +6.3 ps at FF   -55.1 ps at SS  -5.9 ps at FF   +4.8 ps
slew misses SS, TT, FF     119, 28, 10     126, 12, 8      125, 13, 8      42, 16, 12
hold before repair         \-              -68.9 ps        -80.1 ps        -80.4 ps
hold buffers               \-              274             271             300
router violations          2,652           2,575           2,571           2,517
=========================  ==============  ==============  ==============  ==============

Sign-off's one setup miss left in trial 4 runs from the reset register
through its buffer tree, the buffered read-back select and two OA33 gates
into ``read_data[19]``:

.. code-block:: text

   fail setup/func/SS: -0.007483 ns (at least 0), u_ingress.rst_int_n$_DFF_P_/QN to u_attend.u_softmax.read_data[19]$_SDFF_PP0_/D; 1 of 60110 endpoints miss, by 0.007483 ns in all

The frozen slice's column is sign-off run ``slice_p1_check``
(runs/signoff_fifth.rst); the hold figures before repair and the buffer
counts come from ``eco.tcl``, which judges the new nets on estimates. Its
own setup figure after repair stays at -20.8 ps in every trial, from
estimates on the rerouted nets, as it read on the frozen slice in the
closure ECO.

The router's count in the final run:

===============================================  ==========
layout                                           violations
===============================================  ==========
frozen route (``5_route_drc.rpt``)               2,652
after the netlist change (three router calls)    2,389
after repair (three router calls)                2,517
===============================================  ==========

The flow's extraction refused the ECO route and the final layout for their
connection faults (603 and 661), as it refuses the frozen route (724).
Repair therefore read the parasitics of ``slice_p1_check`` without the 109
changed nets, with placement estimates on those and on the new nets
(FLW-0645 in the log), and the view ``prawn_slice.spef`` holds estimates
from the global routes (FLW-0647).

Equivalence
-----------

``make prawn_slice_eco-equiv`` proved the final ECO netlist equal to the
patched RTL (exit 0, 59 s). The same target with the frozen routed netlist
(``ECO_EQUIV_NETLIST``) failed as it must, with a difference at
``cfg_rdata[16]`` after 6.5 minutes.

The chain check at the end of the netlist change (FLW-0648) was run once with
a tracer that does not follow clock inverters and failed:
``scan: 23629 of 27729 flops in chains of up to 455``.

What failed or went unchecked
-----------------------------

* The comparison by random patterns can miss a change that shows only in
  rare input patterns; such a miss leaves the old cone in place, and only the
  equivalence target would catch it.
* Removed registers and changed macro inputs or output ports are handled by
  the scripts but did not occur in this trial, so that code is untried.
* The new flops' clock gates tap the tree by distance, not by clock arrival,
  so the new flops take their clock later than the flops around them and
  their scan inputs need hold buffers.
* The route keeps its shorts, so the flow cannot extract it. The stage's own
  timing rests on the frozen layout's parasitics and estimates, and
  sign-off's figures come from a layout with shorts.
* Sign-off was run for slack and electrical checks only, and fails both on
  the final layout: setup misses by 7.5 ps at one end, and 42, 16 and 12
  pins pass the slew limit at SS, TT and FF. The worst slews are scan inputs
  outside the change, which the frozen slice has too; which of the others the
  change caused was not sorted out.
* The floorplan check, the scan shift simulation and the view of the top were
  not run on the ECO layout.

Sink logit on the closed slice
------------------------------

The frozen slice is now closed by the closure ECO (``make prawn_slice-eco``,
runs/slice_route_fourth.rst), so the stage applies the change to the closed
routed database before fill (``eco/5_2_route.odb`` of the slice's build) and
repairs with the closure ECO's own routed-timing script
(``tools/eco_routed.tcl``), which extracts the changed route itself. The
fallback to the frozen layout's parasitics and ``eco/spef_drop.py`` are gone.
The stage writes its results where the frozen build keeps its own (flow
variant ``base`` under ``build/prawn_slice_eco/pnr``), so the hand-off's
late-change half reads them. ``make prawn_mla_eco-final`` streams the frozen
top's closed layout again with the ECO slice's GDS and abstract.

The cone comparison reads the frozen synthesis (``1_2_yosys.v``) against the
patched synthesis. This is still the right reference on the closed layout,
because the closure ECO sized and buffered cells but kept every register,
macro and port name, and the change names existing nets only by the
register, macro or port that drives them.

Run
~~~

Everything ran in ``/var/cache/prawn-sinkint``, a copy of the complete
build of the closed slice and its top, with four threads:

.. code-block:: text

   make prawn_slice_eco-final prawn_slice_eco-views prawn_mla_eco-final BUILD=/var/cache/prawn-sinkint PNR_THREADS=4
   make prawn_slice_eco-equiv BUILD=/var/cache/prawn-sinkint EQUIV_THREADS=2

Four faults came up on the way, each fixed and run again:

1. The equivalence run refused the first ECO netlist for an undriven net. A full
   adder (FAx1) was copied with only the output that the first cone asked
   for, and its other output was later connected to a net with no driver.
   A copied cell now takes all its outputs, and the sweep of cells without
   load keeps a cell while any of its outputs has a load.
2. One chain took 62 of the new flops, against the room of 50 that the
   slice keeps on every chain. A chain now takes at most 50 new flops
   (``ECO_CHAIN_ADD``), and a larger group of one clock net is cut along x.
3. Equivalence of the next ECO netlist failed at ``st_busy`` in frame 20.
   The patch adds the sink start to the softmax unit's busy, which reaches
   ``u_attend.busy_register``, but busy is 1 in nearly every random
   pattern, so the comparison found that register unchanged and the old
   cone stayed in the layout. The comparison now also counts a cone as
   changed where the registers, macro pins and ports that it reads differ,
   and rebuilds such a pin. That adds ``busy_register``, the read address
   and enable pins of the eight accumulator banks, six ``truncated`` flags
   and one exponent bit of the softmax unit's adder, and 18 registers of the
   merge adders, whose cones synthesis built from other sources. They are
   copied from the patched synthesis.
4. With those cones the netlist change stopped on a new cell that its own
   repair had removed. It now passes over such cells.

The final run, from the closed routed database to the views, took about
4 minutes:

==============================================  ==========
step                                            wall time
==============================================  ==========
synthesis of the patched RTL                    17 s
cone comparison (``eco/cones.py``)              12 s
netlist change, placement and route             68 s
timing, slew and hold repair                    67 s
fill, final report and GDS                      55 s
views at SS, FF and TT, SPEF                    24 s
top GDS with the ECO slice merged               about 40 s
==============================================  ==========

Netlist change
~~~~~~~~~~~~~~

.. code-block:: text

   registers: 27601 frozen, 27738 patched
   new registers: 137
   registers with a changed cone: 520
   macro pins and output ports with a changed cone: 64
   new cells: 2235 logic, 80 clock gates, 137 registers
   [INFO FLW-0638] ECO netlist: 2235 logic cells, 80 clock gates and 137 registers added, 968 pins moved, 0 registers and 956 cells without load removed
   [INFO FLW-0651] repair of the new nets: 51 buffers added
   [INFO FLW-0639] placement: 2488 new cells legalized, moved 1.58 um on average and 20.18 um at most; 0 other cells moved
   [INFO FLW-0641] scan: 137 flops joined 7 chains (50 +1, 52 +1, 55 +13, 53 +5, 54 +19, 57 +48, 56 +50); 64 chains of 431 to 482 flops
   [INFO FLW-0642] 4277 nets touched, 1786 of them lose their wires, 26 clock branches take new loads

The 137 new flops are the plan's: 128 sink bits, the prologue flag and four
each of operand selects and start loads. The 520 changed registers are
``tile_max``, ``m`` and ``l`` (128 each), ``read_data`` and both adder
operands (32 each), seven bits of ``count``, six ``truncated`` flags, four
flags, three state bits and one adder exponent bit of the softmax unit, with
``busy_register`` and 18 merge adder registers outside it. The chain count stays at 64, and the longest
chain has 482 flops against the limit of 500.

Against the closed route, ``eco/frozen_except.py`` counts these cells,
fillers aside (130,153 cells after against 128,542):

=========  =====  ===================================================================
cells      count  where
=========  =====  ===================================================================
added      2,567  1,966 in the softmax unit, 353 in the merge adders, 91 other logic
                  of the change, 27 of the bank address logic, and 78 hold, 24
                  timing, 20 slew and 8 remapped cells of the repair
removed    956    810 in the softmax unit, 13 in the merge adders, 25 of the bank
                  address logic, 7 other cells of the attend unit, and 101 buffers
                  and cells of the closure ECO on nets that lost their loads
moved      68     47 in the softmax unit, 15 in the merge adders, one of the bank
                  address logic and 5 buffers
resized    129    75 in the merge adders, 26 in the softmax unit and 28 others
=========  =====  ===================================================================

Every new cell is placed in the softmax unit's fence, so the copied cones of
the merge adders and the bank addresses lie away from their registers and
macros, and the repair had to recover them.

Timing and route
~~~~~~~~~~~~~~~~

The router left no violation at either step, and the repair's own extraction
gives these figures:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -349.829, total -58560.163, hold slack -96.102, pins at or over limits 27.
   [INFO RCX-0911] Round 1 kept: setup slack -22.606, total -507.696, hold slack -0.129, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 0.469, total 0.000, hold slack 0.765, pins at or over limits 0.
   [INFO FLW-0621] after the ECO: setup 0.5 ps, hold 0.8 ps, 0 slew misses

The two rounds resized 99 and 91 cells and inserted 78 hold buffers.

=========================  ====================  ====================
figure                     before repair         after repair
=========================  ====================  ====================
setup at SS                -349.8 ps             +0.5 ps
hold                       -96.1 ps              +0.8 ps
pins over limits           27                    0
router violations          0                     0
=========================  ====================  ====================

The worst setup paths before repair end at ``l`` and ``m`` of the softmax
unit, which the new selects feed.

Equivalence
~~~~~~~~~~~

``make prawn_slice_eco-equiv`` proved the final ECO netlist equal to the
patched RTL (EQUIVALENT, 59 s). The netlists before the fixes failed it, as
above: an undriven net in the first, and ``st_busy`` differing in frame 20
in the second and third. The patched synthesis alone also passed (41 s).
The same target on the closed frozen netlist against the frozen RTL, with the
frozen synthesis hints, ended INCONCLUSIVE after 15 minutes ("no relation
between the registers was found"), so the closed frozen slice itself has no
proof from this target.

Sign-off
~~~~~~~~

``signoff run signoff/prawn_slice_eco.toml --only lock,frozen,slack,electrical,lvs -j 2``
(out folder ``so_slice_eco_part``, 15 minutes) on the final layout:

===========  ======  ==========================================================
check        result  items
===========  ======  ==========================================================
lock         pass    1 of 1
frozen       pass    12 of 12, with 1,024 removed or moved cells excepted
lvs          pass    7 of 7, the SRAM and register file taken as their LEF pins
electrical   pass    13 of 13
slack        fail    35 of 36, hold +0.9 ps
===========  ======  ==========================================================

.. code-block:: text

   fail setup/func/SS: -0.002511 ns (at least 0), u_score.query_hold[3][117]$_DFFE_PP_/QN to u_score.g_lane[1].u_lane.u_dot.products[376]$_DFF_P_/D; 1 of 60131 endpoints miss, by 0.002511 ns in all

The failing path is the closed slice's own. It runs from the query store's
hold register through the score lanes, which the change does not touch, and
sign-off run ``so_slice_d`` on the closed frozen slice (the same DEF, by its
sha256) fails at the same endpoint by 1.5 ps. The ECO leaves it 1.0 ps worse.
The flow's extraction in the repair gave +0.5 ps on the same layout, so its
setup margin of 5 ps was not reached on every path.

An earlier partial run in the same folder, on a layout whose
``busy_register`` still held its old cone, missed setup at the same endpoint
by 1.5 ps and hold by 1.5 ps at SS on a scan input between two new sink
flops on different clock gates. The final layout meets hold.

The top on the ECO slice's views and GDS
(``signoff run signoff/prawn_mla_eco.toml --only lock,frozen,slack,electrical,lvs -j 2``,
out folder ``so_mla_eco_part``, 24 minutes, whose frozen check refused a
start equal to the final DEF, and ``--only frozen`` in ``so_mla_eco_frozen``
once the table started from the closed route) gave:

===========  ======  ==========================================================
check        result  items
===========  ======  ==========================================================
lock         pass    1 of 1
frozen       pass    24 of 24 (``so_mla_eco_frozen``)
electrical   pass    13 of 13
slack        fail    35 of 36, setup +18.1 ps and hold +4.8 ps
lvs          pass    7 of 7, the slices traced to their pins only
===========  ======  ==========================================================

.. code-block:: text

   fail min_period/func/SS: -0.063335 ns (at least 0), u_slice_0/clk; 4 of 4 endpoints miss, by 0.2533 ns in all

The ECO slice's slow view gives the clock pin a minimum period of 964.3 ps,
against 900.75 ps in the frozen slice's view. The views are timed on
placement estimates of the routed layout, not on its extraction, and the
copied merge adder and bank address cones lie in the softmax fence, far from
their loads. The fix is to write the ECO views from the flow's extraction of
the final layout (``VIEW_SPEF``, as ``SLICE_VIEW_SPEF`` does for the frozen
slice) or to place those cones near their loads. Neither was built here.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup misses by 2.5 ps at one endpoint of the score lanes, as it does by
  1.5 ps on the closed frozen slice. Neither is fixed here.
* The top misses its minimum period on the ECO slice's timing view by
  63.3 ps (above).
* Only lock, frozen, slack, electrical and lvs were run on the ECO layout.
  DRC, routing, antenna, the floorplan rules, power, drop, the scan shift
  simulation and every function check of the configuration were not run.
* The configuration's design file is still ``designs/prawn_slice.json``,
  which names the frozen ``prawn_softmax.sv``, so its rtl, bench, coverage
  and mutant checks would judge the frozen RTL. A design file for the
  patched sources is missing.
* Sign-off refuses except names that match no change, so added cells and
  cells resized in place are counted by ``eco/frozen_except.py`` but not
  listed.
* The support comparison counts as changed some cones that synthesis only
  built differently (18 merge adder registers and the bank address pins),
  and copies them. They are correct by the equivalence proof but add 353
  cells far from their loads.
* Every new cell goes into the softmax fence, including those of cones
  outside the unit.
