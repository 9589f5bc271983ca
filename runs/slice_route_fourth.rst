Slice routes, fourth round: the scan chains' wires
==================================================

Until commit 6879207 every slice layout kept 2,156 to 2,652 router
violations, in the score array's band and at the pins of banks AB4, AB5 and
AB7, and the global route ended with 2,652 tracks over the adjusted capacity
and half of the die above what detailed routing can fill (landing checks of
45a39a0, run ``base`` below). The trials of the earlier rounds each moved one
setting and stayed inside that spread.

Diagnosis
---------

The congestion report of ``base`` put 2,089 of its 2,253 markers on vertical
capacity, in a strip at y 70 to 95 um that crosses the whole core from the
score array to the value array. Half of the nets named in those markers were
repair buffers' nets (``netNNNN``), that is long wires. The layers that carry
vertical wires were the full ones:

.. code-block:: text

   M3   1463671   1050695   71.78%
   M4   1062263    527792   49.69%
   M5   1220022    849015   69.59%

The hops of the scan chains on ``base``'s placement, measured flop to flop:

.. code-block:: text

   hops 27537 total 616231 um vertical 585233 um
   >50 3889 20-50 1999 5-20 3554 <5 18095

The stitch kept the flops of one clock net together and ordered each group
by x alone. Before the tree is built the free-running registers form one
group that spans the die, so their chain zigzagged over the full height: 28%
of the slice's wire, nearly all of it vertical. Placement and repair then
saw these hops as long nets and buffered them, which is also where the 65
scan inputs with slews over the limit came from.

The hold buffers were classed in ``runs/slice_hold_classes.rst``: 3,604 of
12,638 sat at macro pins, because the macro clock buffer clocked the SRAMs
and register files 44 ps after their launching registers, and 3,053 on scan
hops between clock leaves.

Fixes
-----

* Each group, and the groups among themselves, follow a serpentine of strips
  of half a chain's height (``flow/common/scan_stitch.tcl``).
* Once the tree is built the chains are stitched again with the leaves as
  the groups, and the buffers of the former hops are removed
  (``flow/common/scan_restitch.tcl``, ``SCAN_RESTITCH``).
* A macro's clock buffer is fed from the net above its leaf, level with the
  leaf's driver (``MACRO_CLOCK_ABOVE_LEAF`` in ``flow/common/post_cts.tcl``).
* Each bank's pin column lies halfway between two M5 tracks, as in the
  second round (``flow/prawn_slice/macros.tcl``).

Runs
----

Each run is the slice flow on the frozen RTL and its synthesized netlist,
in a scratch folder, 4 threads to the global route and 4 or 6 for the
router. "Over 100%" is the share of the die that asks for more than detailed
routing can fill, "overflow" the tracks over the adjusted capacity at the
end of the global route, "hold" the buffers that hold repair added at the
tree and at the global route, "start" the worst setup slack at the start of
the tree stage's repair, "grt" the flow's worst slack at SS after the global
route, and "router" the count after the last call.

=====  ============================================  =========  =======  ========  ======  =========  ========  ======
run    change from main at 602a3ba                   wire (um)  over     overflow  hold    start      grt       router
                                                                100%
=====  ============================================  =========  =======  ========  ======  =========  ========  ======
base   none (landing checks of 45a39a0)              2,157,088  50.3%    2,652     13,420  --         -160.5    2,652
a      bank pins off the M5 tracks                   --         51.0%    9,063     --      --         --        --
b      a, softmax fence at the south edge            --         40.6%    7,769     --      --         --        --
c      b, fence density 0.7                          --         40.2%    8,976     --      --         --        --
f      a, serpentine chains                          1,285,685  7.0%     2        11,687  -44.5      +11.8     249
g      f, macro clock above the leaf                 1,274,276  6.2%     1        9,388   -44.5      +11.4     225
h      f, chains stitched again on the leaves        1,292,434  6.9%     2        10,896  -849.8     --        --
d      f, g and h together                           1,284,953  6.5%     9        8,770   -849.8     -89.8     0
e      d, softmax fence at the south edge            1,302,557  6.6%     1        9,124   -664.6     +9.7      71
i      d, a buffer beside each scan output port      1,275,000  6.6%     1        8,751   -279.2     +13.1     108
=====  ============================================  =========  =======  ========  ======  =========  ========  ======

Runs a to c were stopped at the global route, since each was worse than
``base`` there. The serpentine alone (f) took the global route's wire from
2.16 to 1.29 million um and the die above 100% from half to 7%. Every run
with it routed to a few hundred violations or none; where the few left lie
(at the third query store SRAM's lower pins and at two banks' pin columns in
i) moves from draw to draw.

Run d routes clean. Its start of -849.8 ps at the tree came from the
post-tree port buffers: each chain's last flop drives logic through its QN
as well, and the buffer that ``flow/common/port_buffers.tcl`` puts on that
net took the logic loads to the pin with it, behind a cell that repair may
not touch. The flow's repair ended at -89.8 ps at the global route.

Closure ECO
-----------

The ECO stage (``make prawn_slice-eco``, part of ``make prawn_slice-final``)
now hands those 64 logic loads back to the flops' own nets
(``flow/common/port_loads.tcl``) and runs the place and route tool's repair
of routed timing, which extracts the layout with the flow's rules
(``tools/eco_routed.tcl``). On run d:

.. code-block:: text

   [INFO FLW-0524] 64 logic loads taken off port buffers, 64 buffers
   [INFO RCX-0910] Routed: setup slack -71.593, total -5275.054, hold slack 7.214, pins at or over limits 0.
   [INFO RCX-0911] Round 3 kept: setup slack 0.407, total 0.000, hold slack 7.205, pins at or over limits 0.
   [INFO FLW-0621] after the ECO: setup 0.4 ps, hold 7.2 ps, 0 slew misses

with 0 router violations after its routing. The stage's earlier form, setup
repair on read parasitics, changed no cell on the same layout and ended at
-71.8 ps. On run i the same stage reached +4.0 ps but left 84 violations,
32 of them shorts, so the flow's extraction refused the result.

The stage gave these margins in seconds while the repair takes the
libraries' unit (ps), so it aimed at 0 ps. With the margins in ps (commit
0557f80) the same layout ends at +4.8 ps of setup and +7.2 ps of hold on the
flow's extraction (``runs/signoff_sixth.rst``).

The committed flow is run d's: the serpentine, the second stitch, the macro
clock above the leaf and the bank shift. A fix of the port buffers at their
source (run i) changes the whole draw and routed worse, so the loads are
handed back in the ECO stage instead.

Hold buffers
------------

8,770 hold buffers remain against the aim of 3,000 (13,420 before). The
classes on run e's global route (``make hold-classes HOLD_SPEF=placement``),
which has the same fixes:

==============================  =======  ===========================================
class                           buffers  cause
==============================  =======  ===========================================
input ports                     1,597    budget counted from the mean arrival, with
                                         the capture's whole tree path derated
scan hops between leaves        1,787    derates on the unshared clock path
register paths between gates    3,678    derates on the unshared clock path, 22 ps
                                         less common-path credit, 10 ps margin
macro inputs                    1,995    the macro views' flat 50 ps hold, and
                                         macros still clocked 15 to 38 ps late
outputs                         66       the -20 ps output budget
==============================  =======  ===========================================

The minimum input delay was left at 0 ps: the spine's fastest launch less
the skew allowed between the levels gives about 5 ps, which removes few
buffers. Clustering the tree by clock gate was not tried.

Not done
--------

* No second draw of run d's flow, so the router count of this flow rests on
  one layout and the landing checks' route.
* The input budget and the tree clustering are open; the hold aim is missed.

Static drop
-----------

The slice's whole run (slice_whole_5) read 1.39% on VDD and 1.30% on VSS at
the clock leaf buffers near (130, 125) um, against 1.3%. Run j took the
committed flow with the core grid's M5 straps at 2.7 um in place of 5.4 um:
setup read +16.1 ps after the ECO, but the router left 15 violations at the
pin columns of the banks at x 64, 82, 94 and 142 um (M4 shorts and V5 spacing beside the
straps over the bank channels) and the ECO's routing 34, so the flow's
extraction refused it and the grid was not kept. The drop was not measured
on run j.
