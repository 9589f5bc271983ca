Top floorplan and power plan
============================

The top level ``prawn_mla`` is a flat spine in a vertical strip between two
columns of hardened slices. Every slice turns its pin edge to the spine and
its inner end to the centre of the engine. The tile buffer stands in two SRAM
columns at the spine's centre, and every external pin lies on the spine's
south edge. The scripts are in ``flow/prawn_mla`` and the constraints in
``constraints/prawn_mla.sdc`` (mode func) and
``constraints/prawn_mla_shift.sdc`` (mode shift).

Outline
-------

The die follows from the slice outline, the spine width and the channel
between the north and south slices. The floorplan script reads the slice
outline from the slice abstract, so the sizes below move with it.

======================================  ===============================================
item                                    value
======================================  ===============================================
slice outline (W x H)                   172.8 x 258.12 um (44,604 um2), the outline at RTL freeze
spine width                             120.096 um
channel between north and south slices  2.16 um requested, 2.136 um after track snapping
die                                     2 W + 120.096 = 465.696 um by 2 H + 2.16 = 518.4 um (241,417 um2)
core                                    equal to the die
pin band at the south edge              4.32 um deep, no rows
======================================  ===============================================

The channel is narrower than the two 2 um row halos of the slices above and
below it, so it holds no rows, no cells and no taps. Rows exist only in the
spine, between the slices' row halos, above the pin band.

Slices
------

The slices are placed by instance name, with the generate index taken from
either ``u_slice_N`` or ``g_slice[N].u_slice``. Each is fixed before the
macro placer runs.

==========  ======  ===========  ========================  ====================
instance    corner  orientation  origin                    pin edge
==========  ======  ===========  ========================  ====================
u_slice_0   SW      R0           (0, 0)                    east, facing the spine
u_slice_1   SE      MY           (W + 120.096, 0)          west, facing the spine
u_slice_2   NW      MX           (0, H + channel)          east, facing the spine
u_slice_3   NE      R180         (W + 120.096, H + channel)  west, facing the spine
==========  ======  ===========  ========================  ====================

The macro placement command snaps each copy so that its M4 pins lie on the
top's M4 tracks. For the mirrored copies this moves the north slices down by
0.024 um.

Tile buffer
-----------

TB0 to TB10 (fakeram7_64x256, 33.25 x 46.8 um, all signal pins on one edge on
M4) stand in two columns at the spine's centre, back to back with 1.08 um
between them:

* the west column holds TB0, TB2, TB4, TB6, TB8 and TB10 in R0, pins facing
  the west slices;
* the east column holds TB1, TB3, TB5, TB7 and TB9 in MY, pins facing the east
  slices.

SRAMs are never turned by 90 degrees. Each column is centred on the die's
centre line, with origins on a 2.16 um grid (the row height times 8 and the
M4 pitch times 45) at a pitch of 64.8 um. The 18 um gaps between the SRAMs of
a column hold rows, so that wires can cross the spine below M5, which the
SRAMs block up to M4. The two columns are offset by half a pitch. Each side
strip between a column and the slices is 26.2 um wide and holds the SRAM
pins' fan-out, the read and write registers and the broadcast stages beside
the slices.

A strip 6 um wide along each SRAM pin edge is held at 50% placement density
so that the hold buffers of the SRAM inputs find room next to the pins. The
strip starts 0.5 um outside the row halo, because a blockage over the end
caps fails the placement check.

Spine width
-----------

The spine's width is set by its wires, not by its cells. Its cells take about
5,700 um2 after synthesis and fill 14% of the free rows after placement. The spine carries the read
data of eleven SRAMs (2,816 bits) to the read scheduler, a separate copy of
bk_, bv_ and ql_ (711 bits) to each of the four slices, and the 521 pins of
each SRAM, which stand on every M4 track of 25 um of its edge. The width was
chosen from placements of the top with a global route on M2 to M7. Each row
below is a run of ``make prawn_mla-report`` on a stand-in slice abstract with
the outline shown, and is an estimate: clocks are ideal, wires are placement
estimates and no timing repair has run.

=================  ==============  ===========  =======  ===================  ==============
slice outline      spine width     SRAM pitch   density  die over capacity    setup WNS
=================  ==============  ===========  =======  ===================  ==============
137.16 x 206.28    90.072 um       47.52 um     0.55     29%                  -966 ps
174.204 x 260.28   90.072 um       47.52 um     0.55     19.8%                -1,410 ps
174.204 x 260.28   90.072 um       64.8 um      0.40     7.5%                 -174 ps
174.204 x 260.28   120.096 um      64.8 um      0.40     0.4%                 +28 ps
194.454 x 290.52   120.096 um      64.8 um      0.40     0.6%                 -44 ps
=================  ==============  ===========  =======  ===================  ==============

In the packed columns the worst paths ran from the read scheduler's source
selects through the 11-way read multiplexer (``u_scheduler.v0_source`` to
``vb_data``, ``k0_source`` to ``read_beat``), whose wires crossed the crowded
side strips with slews up to 300 ps. With the wider spine and the spread
columns those paths meet, and the worst path is the quantizer's exponent
maximum (``u_quantizer.b_group_max`` to ``first_base``), 15 cells deep with
no load above 12 fF.

Pins
----

Every external pin lies on the spine's south edge, on M5 and M7, between
1 um from each slice corner. The 1,186 pins are:

==============================  ==================================================  =====
interface                       ports                                               pins
==============================  ==================================================  =====
clocks and resets               clk, rst_n, hclk, hresetn                           4
input stream                    in_valid, in_data, in_kind, in_last, in_ready       261
output stream                   out_valid, out_data, out_last, out_ready            259
AHB-Lite                        ahb_*                                               93
scan                            scan_en, scan_in and scan_out of 284 chains         569
total                                                                               1,186
==============================  ==================================================  =====

A slot is every second track of M5 (0.096 um) and of M7 (0.128 um), which gives
18.2 slots per um. The 118.1 um of the edge give 2,154 slots, of which the
pins take 55%. The pins alone need 65.1 um, so they fit the spine's south edge
and the slices' south edges are not used.

The pins are placed in groups from west to east, each in a share of the edge
by its pin count, spread evenly over the share's slots in bus order. A scan
pin joins the group of the slice whose pin its net reaches, and the control
group where it reaches none:

================  =====================================================  ======
group             pins                                                   count
================  =====================================================  ======
west scan         scan_in and scan_out of the chains of u_slice_0, 2     256
input stream      in_*                                                   261
control           clocks, resets, scan_en, the 28 spine chains           61
output stream     out_*                                                  259
bus               ahb_*                                                  93
east scan         scan_in and scan_out of the chains of u_slice_1, 3     256
================  =====================================================  ======

The pins are fixed once placed, because the place stage runs the pin placer
again.

Power grid
----------

Signals use M1 to M7. M8 and M9 carry supplies alone.

=====  ==========  ========  ============================  ==========  ======================================
layer  direction   width     spacing within a pair         pitch       extent
=====  ==========  ========  ============================  ==========  ======================================
M1     horizontal  0.018 um  rails                         0.54 um     spine rows
M2     horizontal  0.018 um  rails                         0.54 um     spine rows
M5     vertical    0.12 um   0.072 um                      5.4 um      spine, outside the pin slot
M6     horizontal  0.288 um  0.096 um                      5.4 um      spine
M7     vertical    0.544 um  4.856 um (VDD to VSS 5.4 um)  10.8 um     whole die, outside the pin slot
M8     horizontal  1.6 um    1.2 um                        5.6 um      whole die
M9     vertical    1.6 um    1.2 um                        5.6 um      whole die
=====  ==========  ========  ============================  ==========  ======================================

The slices' obstructions keep the M5 and M6 straps off them. The M7 straps
land on the slices' M6 supply pins and on the spine's M6 straps. The SRAMs'
M4 supply pins connect to the M5 straps that cross them. The vias between M6
and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of
0.114 um, because the generator's default arrays break the via spacing rules
there.

The pin slot is an obstruction on M5 and M7 over the spine's south edge,
3.24 um deep, during grid generation, removed afterwards so that the router
reaches the pins. It stops 1.08 um short of the first row so that the first
rails keep their vias to M5.

The spine's M1 and M2 rails reach M5, and through it the upper grid, only
where an M5 stripe of their net crosses them, every 5.4 um. A large clock
cell draws ten to forty times the current of a logic cell, so after the
clock tree is built every buffer, inverter and clock gate of drive 5 or more
on a clock net (495 cells) is set with its centre between a VDD and a VSS
stripe of M5, with no other such cell on either of its rails in that column,
at the free place nearest to where the tree builder put it
(``flow/prawn_mla/clock_spread.tcl``); the other cells are then legalised
around them. This comes first after the tree, so that the branches to the
four slices' clock pins are built and balanced against the register tree as
the move leaves it (``flow/prawn_mla/slice_clock.tcl``); the branches' own
buffers are not moved.

Supplies and static drop
------------------------

The 3% static drop limit is shared evenly between the levels: 1.5% at the top
and 1.5% in the slice. The split was 2.0/1.0 until the first full pass
measured the top at 1.25% on VDD, then 1.7/1.3; it is even since the closed
layouts measured the slice at 1.39% on VDD (slice_whole_5, slice_p6) and the
top at 1.35% (top_whole_5), and a slice M5 grid at twice the density, tried to
bring the slice under 1.3%, broke the router's access to the banks' pins (run
j of the fourth slice route round). For the drop analysis each 64x256 SRAM counts 4 mW and
each 128x64 register file 3 mW.

Supplies enter at flip-chip bumps on a 40 um checkerboard of VDD and VSS,
centred on the die: 13 columns by 15 rows, 98 VDD and 97 VSS bumps. Each bump
is modelled as source points on the M9 straps of its net under its 16 um pad,
4 um apart along each strap. ``flow/prawn_mla/bumps.py`` writes them from the
floorplan DEF into ``flow/prawn_mla/power_sources.toml`` (996 VDD and 984 VSS
points), which sign-off reads as its power sources.

Each net of M8 and M9 covers 29% of its layer, so at 0.4 ohm a square the
mesh has about 1.4 ohm a square in each direction for each net. A bump feeds
3,200 um2, about 11 mA at 2.4 W/mm2 and 0.7 V, and the spreading drop from the
pad to the edge of that area is about 0.4%.

``make prawn_mla-ir`` runs the router's drop analysis on the placed top with
these sources, at the typical corner and 0.7 V. It is an estimate: the slice
abstract is a stand-in, each slice is taken at an assumed 150 mW, the spine's
cells are at an activity of 0.2 (80 mW), and the clock trees are not built.

================================  ======  ======
place                             VDD     VSS
================================  ======  ======
slice supply pins, worst          0.50%   0.54%
tile-buffer SRAMs, worst          0.40%   0.39%
spine cells, 99.9th percentile    1.23%   1.14%
root clock gates, worst           5.34%   5.50%
================================  ======  ======

The worst drops lie at the root clock gates, which drive their whole branch
before the tree is built, so that the analysis puts that branch's clock power
on one cell. Of 54,853 supply pins, 26 on VDD and 23 on VSS are above 2%.

Stage run times
---------------

The last run above, on 4 threads:

=================================  ========  ===========
stage                              time      peak memory
=================================  ========  ===========
synthesis                          9 s       0.60 GB
floorplan, macros, taps and grid   20 s      0.65 GB
placement                          45 s      1.31 GB
placement report and global route  30 s      0.82 GB
=================================  ========  ===========

Not run
-------

Clock tree, timing repair, routing, scan insertion and stitching at the top
and the flat timing across both levels have not run on this floorplan. The placement runs above predate the change to 64 lanes and 284 chains. Every
figure above rests on a stand-in slice abstract and on the typical-only SRAM model, and is
an estimate until the slice's own abstract, timing model and power replace
them.
