Chain order and hold buffers after the clock tree
=================================================

The first clock tree run of the slice (``make prawn_slice-cts``, 8 threads,
netlist of 149,509 cells and 35,758 flops at 128 lanes) inserted 29,741 hold
buffers, most of them on scan inputs. The chains were stitched in horizontal
bands by location alone, so consecutive flops often hung on different clock
gates, and each such hop met the skew between two branches of the tree.

The stitch now keeps the flops of one clock net (one gate, or the root) next
to each other, orders the groups along a serpentine over the die and cuts the
order into 48 equal chains. Both runs below use the same netlist and settings
and differ only in the stitch script; the band version was run from a copy of
the previous committed script (``POST_GLOBAL_PLACE_TCL`` on the command line).

====================================  ==============  ==============
after the tree and its repair         bands           clock groups
====================================  ==============  ==============
hold buffers inserted                 29,741          19,796
area added by hold repair             6.3%            4.0%
worst hold slack before repair        -68.0 ps        -70.6 ps
worst hold slack left (20 ps margin)  met             -5.9 ps
worst setup slack                     -167.4 ps       -54.8 ps
total negative slack                  -283,223 ps     -12,732 ps
failing setup ends                    13,199          967
clock tree stage, wall time           1 min 57 s      2 min 40 s
clock tree stage, peak memory         2.6 GB          3.1 GB
====================================  ==============  ==============

Fewer hold buffers on the scan paths left the functional paths less crowded,
which shows in the setup figures. The slack is the flow's own, by placement
estimates at the slow corner after repair; nothing here was extracted or
routed.

What failed or went unchecked
-----------------------------

* Hold repair stops 5.9 ps short of its 20 ps margin on one end
  (``u_attend.u_merge.g_add[6].u_add.total[21]``), so hold is met there with
  14 ps to spare at the flow's corners.
* Setup still fails on 967 ends.
* The chains still hold 744 or 745 flops, over the limit of 450.
* Skew, latency and the macro clock pins on the register tree were not
  reported, and the fast corner was not timed on its own.
