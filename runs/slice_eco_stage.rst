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

The ECO stage from the frozen routed database to the views took 5.4 minutes:

==============================================  ==========
step                                            wall time
==============================================  ==========
synthesis of the patched RTL                    20 s
cone comparison (``eco/cones.py``)              12 s
netlist change, placement and route             122 s
extraction attempt                              9 s
timing, slew and hold repair (``eco.tcl``)      111 s
fill, final report and GDS                      50 s
views at SS, FF and TT, SPEF                    31 s
equivalence of the ECO netlist                  58 s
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
   [INFO FLW-0639] placement: 298 new cells legalized, moved 5.75 um on average and 20.75 um at most; 0 other cells moved
   [INFO FLW-0649] 37 inputs of new cells moved to the nearest net of their signal's buffer tree
   [INFO FLW-0641] scan: 128 flops joined 9 chains (32 +39, 63 +7, 62 +6, 59 +24, 58 +12, 31 +14, 33 +13, 55 +6, 61 +7); 64 chains of 431 to 470 flops
   [INFO FLW-0642] 408 nets touched, 110 of them lose their wires, 1 clock branches take new loads

The new flops are SDFHx1 scan flops, as the floorplan's swap makes them.
Legalization put 182 of the 298 new cells more than 12 rows from their first
place, since the fence has little free room near the read logic.
The chain count stays at 64 and the longest chain at 470 flops, under the
limit of 500.

Timing and route
----------------

The first trial connected every new load to the driver of its signal and
every new clock gate to the nearest leaf of the clock tree. The reset
register then drove 40 loads directly, with a slew of 592 ps at SS, and the
root clock gate's enable missed setup by 91.0 ps; the new flops took their
clock 167 ps after their chain neighbours, and their scan inputs missed hold
by 125.0 ps. New loads now tap the nearest net of the signal's buffer tree of
the same polarity, new clock gates tap the tree where the unit's own gates do,
and new flops join the chains in groups by clock net:

=====================================  ===============  ===============
figure of ``eco.tcl`` (SS and FF)      first trial      stage as built
=====================================  ===============  ===============
setup before repair                    -91.0 ps         +4.8 ps
hold before repair                     -125.0 ps        -68.9 ps
hold ends repaired                     50               12
hold buffers                           388              274
setup after repair                     -20.8 ps         -20.8 ps
hold after repair                      +0.2 ps          +0.7 ps
slew misses after repair               38               38
=====================================  ===============  ===============

The setup figure after repair comes from placement estimates on the nets
that were routed again, as for the closure ECO (runs/signoff_fifth.rst,
section Slice ECO), which reported the same -20.8 ps on the frozen slice.

The router's count of violations before and after:

===============================================  ==========
layout                                           violations
===============================================  ==========
frozen route (``5_route_drc.rpt``)               2,652
after the netlist change (three router calls)    2,640
after repair (three router calls)                2,575
===============================================  ==========

The flow's extraction refused both the ECO route and the final layout for
their connection faults (713 and 818), as it refuses the frozen route (724).
Repair therefore read the parasitics of ``slice_p1_check``, with placement
estimates on the new nets (FLW-0645 in the log), and the view
``prawn_slice.spef`` holds estimates from the global routes (FLW-0647).

Equivalence
-----------

``make prawn_slice_eco-equiv`` proved the final ECO netlist equal to the
patched RTL (exit 0, 55 s). The same target with the frozen routed netlist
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
* The new flops still take their clock about 108 ps after the unit's flops
  around them (440 ps against 332 ps at SS on the ECO database before repair,
  read in a scratch session), and 11 of the 12 hold ends before repair are
  their scan inputs. The hold buffers cover it. The tap on the tree is chosen
  by distance, not by clock arrival.
* The route keeps its shorts, so no extraction of the ECO layout exists and
  the timing figures rest on the frozen layout's parasitics and estimates.
* The floorplan check, the scan shift simulation and the view of the top were
  not run on the ECO layout.
