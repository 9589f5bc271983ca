Slice ECO stage on a stand-in change
====================================

The physical ECO stage (``flow/prawn_slice/eco.mk``) takes a late RTL change
of the softmax unit into the routed slice without placing and routing it
again. This record covers its trial on a stand-in change, before the change
that it is built for is available.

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
