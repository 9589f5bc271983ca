Slice routes, third round: hold buffers, bank pins and an ECO stage
===================================================================

Starting point: the landed floorplan (run v14 of ``runs/slice_route_second.rst``)
rebuilt at commit 488a5a8 on 8 threads, 2,637 router violations after three
calls, as before. Each trial below started from that build's placement (or,
where named, from synthesis) in a folder of its own, on 3 threads.

Where the violations are
------------------------

Of the 2,637, about 1,250 lie in the score array's band (x 60 to 140 um,
y 60 to 100 um) and about 900 at the pins of banks AB4, AB5 and AB7
(x 112.3, 123.5 and 153.4 um, M4 spacing and end-of-line rules against the
banks' own M4 supply bars). A fresh call of the router with another seed
ended at 2,628 and named the band's gcells as having more nets than tracks.

The column x 120 to 130 um, y 60 to 100 um, between the score and value
arrays, holds the slice's input registers and stood at 95 to 99% cell
utilization, against 70 to 80% around it: 1,311 hold buffers in that
10 x 40 um area, most of them in chains of three on the broadcast inputs.
An input delay counts from the mean clock arrival, so the whole clock path
of the capturing register (about 225 ps at FF) takes the 5% derates with no
common path to credit: each input needed about 30 ps of hold delay. In the
whole slice 12,451 hold buffers end at 1,777 softmax data pins, 997 softmax
scan inputs, 708 input-register data pins and 631 score scan inputs, among
others; many had 20 to 30 ps of slack left, so the 10 ps hold margin of the
flow adds more than it needs.

Trials
------

=====  ===============================================  =============  ==========  ==========
trial  change from the landed flow                      hold buffers   violations  bank pin
                                                        (CTS + GRT)                violations
=====  ===============================================  =============  ==========  ==========
base   none (commit 488a5a8)                            8,195 + 5,004  2,637       about 900
hm5    hold margin 5 ps in place of 10                  7,442 + 3,254  2,306       about 900
min20  hm5, and 20 ps of minimum input delay on the     6,581 + 3,716  2,481       889
       functional inputs (the spine register's fastest
       clock-to-output, 25.5 ps at FF with the derate)
banks  min20, and each bank moved until its pin column  7,830 + 8,977  5,744       0
       lies halfway between two M5 tracks
rtl2   hm5, and the RTL round without the score array   7,168 + --     --          --
       changes (from synthesis)
=====  ===============================================  =============  ==========  ==========

* The lower hold margin took out a fifth of the hold buffers; the count of
  violations moved within the spread that any change of the placement gives.
* The bank move clears every violation at the banks' pins, as in the second
  round, but the placement that follows from it packs the score band harder
  and leaves 5,736 violations there.
* ``rtl2`` stopped in the global route (``runs/slice_rtl_timing_second.rst``).

None of these is taken into the flow: none lowers the count beyond the
spread, and the hold margin of 5 ps would leave less against the 4.7 ps hold
miss that sign-off found at an input register with the margin of 10 ps.

ECO stage on the routed database
--------------------------------

``flow/common/eco.tcl`` (``make prawn_slice-eco``) reads the routed database
before fill with sign-off's extracted parasitics (the flow's own extraction
refuses a layout with shorts: ``RCX-0577 770 faults of the layout``), repairs
slews, setup and hold with the unchanged cells locked, places the new and
resized cells, routes again in up to three calls while the count falls, and
hands the result to the flow's fill, final report and GDS as flow variant
``eco``. Trials on the base layout with the parasitics of sign-off run
``slice_whole_4``, on 4 and 5 threads (figures are the stage's own, on the
earlier extraction for the nets it did not touch):

=====  ===========================================  =====  =========  ========  ===========  ==========
trial  margins and steps                            cells  setup      hold      slew misses  violations
=====  ===========================================  =====  =========  ========  ===========  ==========
--     before                                       --     -13.3 ps   -5.0 ps   124          2,637
eco2   setup 5, hold 5, one router call             1,579  +5.7 ps    +8.1 ps   36           3,711
eco3   setup 2 (no last gasp), hold 0, three calls  526    -13.3 ps   +7.9 ps   36           2,495
eco4   setup 5, hold 0, three calls                 525    -13.3 ps   +7.9 ps   36           2,529
=====  ===========================================  =====  =========  ========  ===========  ==========

The setup repair in ``eco3`` and ``eco4`` resized three cells and stopped at
the chain's scan output ``scan_out[9]``, which the flow's constraints time
with the scan enable free; sign-off's setup miss in mode func is in the score
tree. ``eco4`` is the stage as committed; sign-off's view of its result is in
``runs/signoff_third.rst``.
