First top routes
================

The top (36,980 spine cells after synthesis, 13,155 of them flops) was taken
from synthesis to GDS with ``make prawn_mla-final`` on 6 threads, against the
views of the routed slice of ``runs/slice_route_first.rst`` (run E), which
were written from its final database with propagated clocks, one corner a
session. The slice's GDS was merged into the top's.

Scan
----

The spine's flops are now swapped for scan flops after the floorplan and
stitched by place after global placement (``flow/prawn_mla/scan_stitch.tcl``):
one chain of 109 flops on hclk and 27 chains of 484 flops on clk, each in one
clock domain. The floorplan check follows every chain through the slices'
own scan ports and passes, with 284 chains and no flop left out. ``make
scan-shift LEVEL=prawn_mla`` shifted all 284 chains through the spine and
the four placed slice netlists in 1,268 cycles, each with its traced length
and polarity.

Slice clock pins
----------------

The clock tree hooks take the macro clock pins off the tree while it is
built and put each on the nearest leaf of its own net afterwards, which
suits the SRAMs. The first run did the same for the slices. Their views now
carry their own tree's insertion delay, so every slice flop was clocked about
350 ps after the spine's, and the repair after the global route was left
with these misses:

==================================  ======================  ======================
figure, after the global route      slice pins on leaves    slice pins on trunk
==================================  ======================  ======================
setup WNS, SS, estimate             -97.8 ps                +4.3 ps
hold WNS, before the last repair    -346.2 ps               -24.1 ps
hold WNS, after it                  --                      -23.9 ps
router violations                   0                       0
==================================  ======================  ======================

The second run joins each slice's clock pin to the net below the tree's
first buffer (``HARD_BLOCKS`` in the top's settings), so the slice's own tree
stands in for the levels of the top's tree that it skips. The remaining hold
miss is at ``u_broadcast.bv_next_scale[0]``'s scan input. The detailed route
took 130 s and left no violation.

Flat timing
-----------

``make flat-timing`` read the top's netlist and parasitics with each of the
four slice instances as the routed slice netlist and the parasitics that the
slice's sign-off run extracted (``signoff`` run slice_full, SS and FF). That
slice route still holds shorts, so its figures are estimates:

========  =====  ===========  ===========  ===========  ===========
corner    mode   setup WNS    setup TNS    hold WNS     hold TNS
========  =====  ===========  ===========  ===========  ===========
SS        func   -34.4 ps     -253.9 ps    -21.0 ps     -1,331 ps
FF        func   +177.7 ps    0            -40.6 ps     -10,203 ps
SS        shift  +221.3 ps    0            -337.7 ps    -11,826 ps
FF        shift  +573.3 ps    0            -225.0 ps    -15,559 ps
========  =====  ===========  ===========  ===========  ===========

The worst func paths lie in the spine: the input ports into the intake
(hold at FF, ``in_data`` into ``u_intake.port_data``), the register bridge's
read data (setup at SS) and the intake's write data into the broadcast's
scale. In shift the worst hold paths end at scan outputs and start at scan
inputs. The top's own flow left these ports unrepaired for hold at FF.

What failed or went unchecked
-----------------------------

* The top's whole sign-off run is in ``runs/signoff_first.rst``.
* The slice views rest on estimated wires of a route that still has shorts.
* The top's clock tree is not balanced against the slices beyond the choice
  of the trunk: no useful skew or insertion delay was set for them.
