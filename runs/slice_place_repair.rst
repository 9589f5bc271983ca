Slice setup repair at placement
===============================

Until commit 2cb80e9 the slice's placement ran the stock flow's repair of
slew, capacitance and fanout only, and setup repair first ran after the
clock tree. The placed slice read -239.0 ps at SS (run b0 of
``runs/slice_rtl_timing_fourth.rst``), and between -85.7 and -239.0 ps with
other draws of synthesis, against the aim of about -45 ps. Its worst path
then was not a long one in the RTL but a sizing one, in the merge's
conversion:

.. code-block:: text

   14   33.3  125.9   62.8  585.5 ^ rebuffer13452/Y (BUFx3_ASAP7_75t_SL)
    3   21.1  335.0  188.4  773.9 ^ u_attend.u_merge.g_term[0].u_term._0722_/Y (AO21x1_ASAP7_75t_R)
    3   12.1  195.2  192.3  966.2 ^ u_attend.u_merge.g_term[0].u_term._0806_/Y (AO32x1_ASAP7_75t_R)
                             -239.0   slack (VIOLATED)

Two RVT cells of the smallest drive carry 21 and 12 fF with edges of 335 and
195 ps and take 380 ps of the 1,081 ps. Synthesis sizes by its own wire
estimate, and the repair after the tree mends such paths (it resized 66,865
cells in the landing checks of 95ad7e0). A placement that is judged before
any setup repair therefore shows mostly how synthesis drew the sizes, which
is why the figure moved by 150 ps with the seed.

Commit 2cb80e9 adds setup repair to the placement, as a placement
optimization does:

* after the stock repair of slew, capacitance and fanout and before
  legalization, the stock setup repair with all its moves, on the
  placement's estimates at both corners of the flow
  (``flow/common/place_repair.tcl``);
* after legalization, a second setup repair limited to sizing, threshold
  swap, pin swap and the removal of buffers, and a second legalization
  (``flow/common/place_repair_legal.tcl``).

Placed timing is now read after this repair, on ``3_place.odb`` as before,
with the 5% derates and 30 ps of setup uncertainty by placement estimates.
The netlist and the RTL are unchanged.

Runs
----

Every row but the scratch ones is the slice flow of main at c5dc937 with
the change named, on the frozen RTL, 6 threads, from synthesis to
detailed routing. "Placed" is the worst setup slack at SS on
``3_place.odb`` by ``flow/common/report_place.tcl``'s timing (the figure
``wns max`` is 0.00 when no end fails; the worst end is then given).
"Overflow" is the flow's own global route after the tree. "Router" is the
count after each of the three calls of detailed routing. "Cells" counts the
instances at global route. "Band" counts the router's violations in the
40 um squares from x = 80 to 120 um and y = 40 to 120 um, the score array's
band, where they gather.

======  ==========================================  ==============  ========  ===================  =======  ====
run     change                                      placed          overflow  router               cells    band
======  ==========================================  ==============  ========  ===================  =======  ====
b0      none (landing checks of 95ad7e0)            -239.0 ps       3,408     ... 2,156            135,910  410
A       repair before legalization                  -91.4 ps        3,497     3,277, 2,385, 1,941  136,938  347
B2      repair after legalization, all moves        +21.5 ps        1,518     4,562, 3,593, 3,593  --       1,815
I       repair after legalization, limited moves    -55.6 ps (a)    --        --                   --       --
G       A, then the limited repair after            +20.7 ps        2,652     3,405, 2,653, 2,652  135,411  500
======  ==========================================  ==============  ========  ===================  =======  ====

(a) from the repair's own report at the end of the stage; the run was
stopped there, since it missed the aim.

A ran as the landing checks of a draft (a clean clone, 19 steps passed and
``slice_route_check`` open). B2, I and G ran in a scratch folder, with the
flow's settings and thread count.

Scratch sessions on b0's ``3_place.odb`` at SS alone gave the same picture
as B2 and I: the stock repair with all moves reached +16.7 ps in 20 s and
met after legalization (area 27,906 to 28,050 um2); the limited moves reached
-44.4 ps; sizing, pin swap and threshold swap alone -117.9 ps, on the score
tree's ``cut_rows``, which needs buffering. On A's placement the limited
moves met (+17.3 ps), removing 3,621 buffers and adding 1,724.

What the runs show
------------------

* The repair before legalization meets on its own estimate (+13.8 ps in A
  and G), but with its 5,600 new buffers legalization moves the cells twice
  as far in total as in b0 (96,524 um against 42,757 um) and loses 105 ps
  (-91.4 ps in A).
* The full repair after legalization meets, but puts its buffers into the
  score band with nothing to spread them: the router's violations there rose
  from 410 to 1,815 and its count from 2,156 to 3,593 (B2), although the
  global route's overflow fell.
* G meets (+20.7 ps, TNS 0): its second repair removed 3,176 buffers and
  added 2,138, resized 16,634 cells (15,984 by threshold) and needed no
  displacement. At global route it has 500 cells fewer than b0, and the
  repair after the tree resized 53,867 cells and added 9,329 hold buffers,
  against 66,865 and 10,147 in b0. Its router count, 2,652, is above b0's
  2,156 and A's 1,941 but within what the same RTL gave on earlier flows
  (2,156 to 2,637), and its violations lie in the same places as b0's, with
  no new cluster.
* A placement of the first version of the second stage without the flow's
  list of barred cells (the stage reads none of its own) took 944 scan flops
  off LVT and used barred cells; ``place_repair_legal.tcl`` sets the list.

Placed report of G
------------------

``flow/common/report_place.tcl`` on G's ``3_place.odb``:

.. code-block:: text

   Design area 28103 um^2 64% utilization.
   tns max 0.00
   wns max 0.00
   worst slack max 20.74
   worst slack min 2.40

The worst setup end is ``u_score.g_sum[0].u_accumulate.u_add.pipe[0][26]``.
The trial route read "will route, but it is crowded" with 13,784 tracks
above 115% of the easy fill.

Landing checks of G
-------------------

The landing checks (``scripts/ci.sh`` from a clean clone of commit 2cb80e9)
reproduced G: the same global route overflow (2,652) and router counts
(3,405, 2,653, 2,652), the SLVT share at 7.28% of 118,696 cells, and every
step but two passed. ``slice_route_check`` is open as before, and
``slice_floorplan`` failed on chain 23, which the repair had routed through
a clock inverter that the check's tracer did not follow; with the tracer
mended (``runs/check_floorplan_bad_input.rst``, section Clock inverters in
a chain) the check passes on that placement. The top, placed on the views
of this slice, read +22.9 ps and TNS 0 at SS (``make prawn_mla-report`` in
that build), against +24.2 ps on the slice of b0, and routed with no
violation.

The landing checks of commit 45a39a0, with the mended tracer, passed 19
steps with ``slice_route_check`` open, at the same figures: the slice
routed with 2,652 violations, its chains were whole (64 chains of 431 to
432 flops, none unchained) and the top placed at +22.9 ps.

What failed or went unchecked
-----------------------------

* One layout of each variant; the router's count varies from one layout to
  the next, and G's 2,652 is one sample.
* The figures are placement estimates; no sign-off run was made on G.
