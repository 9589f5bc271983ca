Slice budgets and outline
=========================

One hardened ``prawn_slice`` is placed four times around the spine: SW in R0,
SE in MY, NW in MX and NE in R180. Its pins lie on one long edge (east in R0),
which faces the spine in every placement, and its inner end (north in R0)
faces the centre of the engine. The port budgets below therefore hold the same
in all four orientations, and a slice at either end of the spine sees the same
boundary. The SDC files are ``constraints/prawn_slice.sdc`` (mode func) and
``constraints/prawn_slice_shift.sdc`` (mode shift).

Boundary paths
--------------

Every slice port is registered on both sides, as the slice boundary section
of the PRAWN-MLA interface requires. An input path starts at the spine's last
broadcast stage, which the top places beside the slice's pins, and ends at the
slice's input register behind them. An output path runs the other way, from a
slice output register to the spine's capture register. Each path therefore
holds one clock-to-output, one route between the two levels and one setup
time, and no logic.

The longest route between the levels crosses the channel (at most 12 um) and,
where the spine's stage for a slice lies on the far side of the spine, the
spine's width (about 90 um). The outside share of a path is taken for that
102 um route at the slow corner with the 5% derates:

==========================================  =========  ==========
part of the outside share                   input      output
==========================================  =========  ==========
spine register clock-to-output (SDFHx1)     75 ps      (inside)
route of 102 um on M4 or M5, one BUFx4      50 ps      50 ps
spine register setup                        (inside)   32 ps
port register skew against the mean         30 ps      30 ps
total needed                                155 ps     112 ps
budget given by the SDC                     450 ps     450 ps
==========================================  =========  ==========

The inside share is what remains of the period after the budget and the 30 ps
setup uncertainty, 901 - 450 - 30 = 421 ps. An input needs its port buffer, up
to about 60 um of wire to the input register and that register's setup (about
70 ps). An output needs its register's clock-to-output, the wire to the pin
and the output buffer (about 120 ps). The budget splits the period at half, so
the outside and the inside keep about 300 ps of margin each, which also covers
a spine stage that the top places further away than assumed.

Port budgets
------------

All delays count from the mean clock arrival at the slice registers
(``at_mean_arrival clk``). Every input is driven by BUFx2_ASAP7_75t_L and every
output loads 4 fF.

==============================================  ====  =========  =========  ==========  ==========
ports                                           dir   func max   func min   shift max   shift min
==============================================  ====  =========  =========  ==========  ==========
bk_*, bv_*, ql_*                                in    450 ps     0 ps       5,000 ps    0 ps
rst_n, wake                                     in    450 ps     0 ps       5,000 ps    0 ps
cfg_valid, cfg_write, cfg_addr, cfg_wdata       in    450 ps     0 ps       5,000 ps    0 ps
ho_ready                                        in    450 ps     0 ps       5,000 ps    0 ps
scan_en, scan_in                                in    450 ps     0 ps       5,000 ps    0 ps
cfg_rvalid, cfg_rdata                           out   450 ps     -20 ps     5,000 ps    -20 ps
ho_valid, ho_data, st_*                         out   450 ps     -20 ps     5,000 ps    -20 ps
scan_out                                        out   450 ps     -20 ps     5,000 ps    -20 ps
==============================================  ====  =========  =========  ==========  ==========

The minimum input delay of 0 ps gives the slice no credit for the spine's
clock-to-output, so its own input paths must cover hold and the 8 ps hold
uncertainty. The minimum output delay of -20 ps holds each slice output
steady for 28 ps after the mean edge, which covers the spine register's hold
time and up to 20 ps of skew between the levels. In mode shift the clock runs
at 10 ns and the same half-period split applies, which leaves the top's 2.5 ns
tester budget and the route across the engine inside the outside share.

In mode func ``scan_en`` is held at 0 by case analysis and in mode shift at 1.
The flow reads the func SDC with ``SCAN_EN_FREE=1``, which leaves ``scan_en``
free, so that the flow repairs hold on the scan paths at 901 ps as well. The
SRAM and register file views are typical only, so their cell delays are
derated by 10% early and late in both modes.

Placements
----------

One slice database serves all four placements, so every instance carries the
same abstract, the same timing models and the budgets above. This holds for
the late-change ECO database as for the frozen one: the sink-logit change is
confined to the softmax unit (PRAWN-MLA plan, section Late change), which has
no port of its own, so the pins, the SDC and the budgets stay as they are.
Budgets are given as max, min in ps.

==========  ======  ===========  ========  =========  ===============  ===================  ===================
instance    corner  orientation  pin edge  inner end  outer pin half   func in / out        shift in / out
==========  ======  ===========  ========  =========  ===============  ===================  ===================
u_slice_0   SW      R0           east      north      south            450, 0 / 450, -20    5,000, 0 / 5,000, -20
u_slice_1   SE      MY           west      north      south            450, 0 / 450, -20    5,000, 0 / 5,000, -20
u_slice_2   NW      MX           east      south      north            450, 0 / 450, -20    5,000, 0 / 5,000, -20
u_slice_3   NE      R180         west      south      north            450, 0 / 450, -20    5,000, 0 / 5,000, -20
==========  ======  ===========  ========  =========  ===============  ===================  ===================

The outer pin half holds the broadcast, query and clock pins, the inner half
the window, output, status, reset and scan pins.

MY mirrors u_slice_0 about the spine's axis, MX about the die's horizontal
centre line and R180 about both. Every pin therefore keeps its distance from
the spine and from the centre line in all four placements, and it meets the
mirror image of the same spine region. The spine's stages for a slice stand
in the side strip on that slice's own side, 26.2 um wide between the slice and
the SRAM column (Top floorplan and power plan, section Tile buffer), so a
boundary wire crosses at most that strip in every placement. The outside
share above was sized for a 102 um route, from a spine then about 90 um wide
and a stage on its far side, which is longer than any such crossing.

The placements differ in these points, none of which touches the budgets:

=============================================  =========================  =========================================
difference                                     size                       figure from
=============================================  =========================  =========================================
north slices snapped onto the top's M4 tracks  0.024 um lower             Top floorplan and power plan, Slices
tile-buffer columns, 6 SRAMs west and 5 east   offset by 32.4 um          Top floorplan and power plan, Tile buffer
clock arrival at the four slice clock pins     396 to 409 ps (SS),        top_order (Top with the slice branches
                                               229 to 238 ps (FF)         balanced after the clock-cell move)
worst boundary end at the top before the ECO   u_slice_1 (SE) outputs     top_whole_4, top_t2_check
=============================================  =========================  =========================================

The branches to the four clock pins are drawn to one length with one stage
every 60 um, so their arrivals scale alike between the corners: 12.6 ps
apart at SS and 8.5 ps at FF. They are built and balanced against the
register tree after the tree's large cells have been set on the grid's via
columns, so the balance is the one of the final tree. The slices' registers
then lie from 2.3 ps after to 10.3 ps before the mean of the spine's
registers at SS, and from 0.8 ps after to 7.7 ps before it at FF, within
the 20 ps of skew between the levels that the minimum output delay allows
(make clock-skew-prawn_mla on top_order, with sign-off's extraction; the
late change's top, top_eco_order, +4.0 to -8.6 ps at SS). Flat timing
across both levels meets hold by +8.4 ps at FF on that layout. The worst
end of the top in top_whole_4 (setup -29.4 ps, ``u_slice_1/st_nan[0]``) and in top_t2_check
(``u_slice_1/ho_data[11]``) lay behind 17 and 18 hold buffers that the fast
corner asked for, not behind a longer wire. The records give no figure for
the same ends of the other three instances, and no run has measured the
boundary wires instance by instance.

The slice meets the budgets at setup +5.4 ps (SS) and hold +6.3 ps (FF) in
slice_p1_check, and at +8.2 ps and +8.7 ps after its ECO stage in
slice_p2_check, both on a route that still keeps shorts. Flat timing across
both levels after the top's ECO, with all four instances in one session,
meets setup in every mode and corner (+4.8 ps). Hold between registers
across the levels meets (+15.8 ps at FF at the spine's port registers behind
the slice outputs), and the only hold misses lie at the engine's own input
ports, outside the slice boundary. Those runs are recorded in Partial sign-off runs on the flow
of commit 45a39a0. top_whole_4 is in Third whole sign-off runs, top_t2_check in
Partial sign-off runs on the flow of commit fd40061 and exp_topgrt6 in Top clock
branches, port buffers and shift constraints.

Outline
-------

The outline is a 2:3 rectangle with the pin edge as its long side, sized for
62% starting utilization (standard cells, taps and macros over the core) from
the synthesis of the slice at 64 lanes (the run record slice_synth_lanes64):

==============================================  ===============
item                                            area
==============================================  ===============
standard cells from synthesis                   16,449 um2
scan flops in place of plain flops (27,415)     +1,999 um2
taps                                            about 160 um2
QS0-QS3, 4 fakeram7_64x256 (33.25 x 46.8 um)    6,224 um2
AB0-AB7, 8 fakeregfile_128x64 (8.36 x 33.6 um)  2,248 um2
total                                           27,079 um2
core at 62%                                     43,677 um2
==============================================  ===============

The standard cell area is synthesis's total less the macros at their Liberty
areas (8,271 um2), which are smaller than their LEF outlines. The core is
170.64 x 255.96 um (3,160 sites by 948 rows), exactly 2:3, and the die adds
1.08 um on every side, 172.8 x 258.12 um. The floorplan of the first
placement on it reads 62.1%.

The four QS SRAMs need 187.2 um of height and stand in one column on the west
edge, because the cell area is well above the 7,600 um2 at which the column
fits the 2:3 outline. The eight banks stand in a row on the north edge as four
pairs whose pin edges face a shared channel of 11.1 um, since a
fakeregfile_128x64 has all 212 pins on one side and is never turned. The
softmax unit has an exclusive fence under the bank row, sized so that its
cells fill it to 60%.

Static drop
-----------

The engine's static drop limit of 3% of 0.7 V is shared evenly, 1.5% for
the slice and 1.5% for the top. A slice cell's supply passes three parts in
series:

* the top's grid from the bumps to a crossing of a top M7 strap with one of
  the slice's M6 pin stripes, which the top's stand-in solves;
* the pin stripe from that crossing to the slice's M5 to M6 vias, which
  neither level counts, since the top feeds the stripes at the crossings
  alone and the slice's own check holds each whole stripe at the supply;
* the slice's grid from its stripes to its cells, which the slice's own check
  solves (1.39% on VDD and 1.30% on VSS, slice_rec).

The stripes are 0.288 um wide, and the check's M6 sheet resistance of
0.38 Ohm/sq gives r = 1.319 Ohm/um. The top's straps of one net cross them
every p = 10.8 um. A span between two crossings that draws a uniform
current density j sags most at its middle, by j r p^2 / 8
(19.24 Ohm um times j):

=============================================  ============  ============
current density along a stripe                 j             stripe run
=============================================  ============  ============
slice average, 250 mA on 48 stripes of         30.5 uA/um    0.08%
170.6 um
the six stripes at the slice's inner edge,     117 uA/um     0.32%
about 8% of the slice's current each
=============================================  ============  ============

The inner edge holds the eight attention bank macros, and the slice's own
run draws 45% (VDD) and 48% (VSS) of its current through those six stripes.
Taken as point loads at the slice's M5 to M6 vias, with each span held at
both ends and each stripe end fed from its last crossing, the same run gives
0.75% on VDD and 0.83% on VSS in every placement (``make ir-standin
IR_LOAD=map``, 0.7495% in R0 and MX against 0.7484% in MY and R180 on VDD,
0.8283% against 0.8272% on VSS). The slice's M5 straps join the stripes at
the same x, so a sagging stripe in the band can draw from its cooler
neighbours, and the point-load figure is the upper end.

The total adds the worst figure of each part, which lie at different places
in the slice, so it is conservative. The top's figure is the stand-in with
the slice's current spread evenly over its crossings (the default):

===========  ======  ====  ======  =========  ========  ======  ===========  ======
slice        orient  net   slice   top,       stripe,   total   stripe,      total
                           own     even       band              point loads
===========  ======  ====  ======  =========  ========  ======  ===========  ======
u_slice_0    R0      VDD   1.39%   0.71%      0.32%     2.42%   0.75%        2.85%
u_slice_1    MY      VDD   1.39%   0.86%      0.32%     2.58%   0.75%        3.00%
u_slice_2    MX      VDD   1.39%   0.77%      0.32%     2.48%   0.75%        2.91%
u_slice_3    R180    VDD   1.39%   0.91%      0.32%     2.62%   0.75%        3.04%
u_slice_0    R0      VSS   1.30%   0.93%      0.32%     2.55%   0.83%        3.06%
u_slice_1    MY      VSS   1.30%   0.76%      0.32%     2.38%   0.83%        2.88%
u_slice_2    MX      VSS   1.30%   0.87%      0.32%     2.50%   0.83%        3.00%
u_slice_3    R180    VSS   1.30%   0.76%      0.32%     2.38%   0.83%        2.88%
===========  ======  ====  ======  =========  ========  ======  ===========  ======

With the band's uniform density every slice in both orientations stays
within 3%, the largest total being 2.62% (u_slice_3, VDD). With the point
loads u_slice_3 on VDD (3.04%) and u_slice_0 on VSS (3.06%) exceed 3%, and
u_slice_1 on VDD and u_slice_2 on VSS reach it (3.001% and 3.002% before
rounding). With the slice's current
placed by its own map in the top as well, the top alone reads 1.92% to
2.01% at the slices on VDD and 2.35% to 2.64% on VSS (Top static drop
stand-in, Runs), over its 1.5% and over 3% in every total. These totals are
estimates: the slice's map comes from a run with its stripes at the supply,
and the stand-in does not hold the slice's own grid.
