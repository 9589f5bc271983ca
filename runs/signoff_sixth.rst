Sign-off runs on the closed slice
=================================

The layouts are those of run d of ``runs/slice_route_fourth.rst``: the slice
flow of commit 7f90a13 (scan chains in a serpentine and stitched again on
the leaves, macro clock buffers above their leaf, bank pins off the M5
tracks, the closure ECO with the routed-timing repair), built in a scratch
folder on 4 and 8 threads, and the top built on that slice's views, written
from the ECO's database with its extraction, one corner a session. The
landing checks of commit 7089b24 reproduced the slice's route exactly:
``slice_route_check`` passed with 0 violations on 6 threads.

Slice, whole run slice_whole_5
------------------------------

``signoff run signoff/prawn_slice.toml -j 4``, 87 minutes. It fails on
two items of its own and on stale pending rows:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 865 s
           fail setup/func/SS: -0.001546 ns (at least 0), u_score.query_hold[3][117]$_DFFE_PP_/QN to u_score.g_lane[1].u_lane.u_dot.products[376]$_DFF_P_/D; 1 of 59834 endpoints miss, by 0.001546 ns in all
   OPEN  ir           0 of 2 items passed, 4126 s
           fail drop/VDD: 1.3927 % (at most 1.3), 9.75 mV at clkbuf_leaf_370__2393_ (133.218, 125.55)
           fail drop/VSS: 1.3016 % (at most 1.3), 9.11 mV at clkbuf_leaf_348__2393_ (128.574, 125.82)
   PASS  gatesim      24 of 24 items passed, 4439 s
   PASS  mutants      2 of 2 items passed, 5184 s
   figures: ... die_area_um2=44603 ... wire_length_um=1.016e+06 power_mw=175.16 period_ns=0.901 setup_slack_ns=-0.001546 hold_slack_ns=0.004167

LVS, routing, DRC, clocks and electrical pass and fail only on their
pending rows, which asked to be removed (shorts, router violations, DRC
markers, clock slews at TT and the 119 slew pins are all gone). Hold is met
(+4.2 ps), and the die-area goal passes (44,603 against 44,604 um2).

=============================  ================  ===============
item                           slice_whole_4     slice_whole_5
=============================  ================  ===============
router violations (flow)       2,637             0
LVS shorts                     274               0
DRC markers                    203               0
clock slew at TT               141.9 ps          within 60 ps
slew pins over 0.32 ns (SS)    119               0
setup at SS                    -11.3 ps          -1.5 ps, one end
hold                           -4.7 ps           +4.2 ps
static drop VDD / VSS          1.52% / 1.27%     1.39% / 1.30%
wire length                    --                1,016,000 um
=============================  ================  ===============

The one late path starts at a chain's last flop. The post-tree port buffer
had taken that flop's logic loads out to ``scan_out`` at the pin edge, and
repair then buffered them back across the slice; the ECO hands such loads
back (``flow/common/port_loads.tcl``), first at the pin end of the repair's
chain. With the loads tapping the chain's net nearest to them
(commit 1d58621) a slack-only run on the same layout gave:

.. code-block:: text

   fail setup/func/SS: -0.000376 ns (at least 0), u_score.query_hold[3][117]$_DFFE_PP_/QN to u_score.g_lane[1].u_lane.u_dot.products[376]$_DFF_P_/D; 1 of 59834 endpoints miss
   figures: period_ns=0.901 setup_slack_ns=-0.000376 hold_slack_ns=0.003653

(run slice_d2_slack). Moving the loads to the flop's own net, through the
repair's chains to the logic cells, left the ECO at -9.4 ps on the flow's
extraction and was not kept.

Flat timing
-----------

``make flat-timing`` on the final netlists and the flow's extraction of both
layouts, 4 threads:

.. code-block:: text

   FLAT FAIL: SS func: max wns -1.0 ps, min wns 6.4 ps, max tns -1.0 ps, min tns 0.0 ps
   FLAT PASS: FF func: max wns 95.1 ps, min wns 5.3 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: SS shift: max wns 470.1 ps, min wns 6.4 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: FF shift: max wns 672.2 ps, min wns 5.3 ps, max tns 0.0 ps, min tns 0.0 ps

The setup miss is the slice's own late path above. Hold is met across both
levels, at the input ports too.

Own checks
----------

On the same final layouts: the floorplan rules on both routed DEFs pass
(slice: 64 chains of 431 to 432 flops, highest signal layer M6; top:
channels 2.136 um, chains of at most 484 flops), the scan shift passes
through every chain at both levels (slice 64 chains, top 284 chains over
123,559 flops), and the engine's SLVT share is 7.19% of 563,977 cells.

Equivalence
-----------

The project's own equivalence run (``make equiv LEVEL=prawn_slice`` on the
routed netlist) proved the slice of 45a39a0 in 50 s, but ends undecided on
every layout of the new flow, run f (the serpentine alone) included:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be rst_n=0: ...
   hints: ... ladder: budget-exhausted: 1 compare points are not decided: a pin under the control rule

in 15 minutes of its hour's budget (runs f and g, and the landing checks of
7089b24). An undecided proof is not a pass, so ``slice_equiv`` is listed in
``signoff/pending``. Sign-off's equiv and rtl checks pass on the final
netlist of run d (slice_whole_5). The cause was not found: the chain order
and the placement changed, and the repair rebuilds cones by place.

Closure ECO margins, and the late change
----------------------------------------

The closure ECO gave its margins to the routed-timing repair in seconds,
where the libraries' unit is ps, so the repair aimed at 0 and stopped at
+0.4 ps on the slice and +4.2 ps of hold at the top; sign-off read those as
-0.4 ps of setup at the slice's late end and -1.2 ps of hold at one
tile-buffer SRAM input of the top (a whole top run on that build, stopped
after its slack check). Commit 0557f80 gives them in ps. On the same routed
slice the ECO now ends at +4.8 ps of setup and the top's at +7.7 ps of hold
on the flow's extraction. These layouts (slice ECO of 0557f80, the top built
on its views) are the ones below.

.. code-block:: text

   FLAT PASS: SS func: max wns 4.5 ps, min wns 11.5 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: FF func: max wns 95.1 ps, min wns 7.6 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: SS shift: max wns 405.7 ps, min wns 11.5 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: FF shift: max wns 646.9 ps, min wns 7.6 ps, max tns 0.0 ps, min tns 0.0 ps

(``make flat-timing``). The late change's ECO on this closed slice, and
sign-off's partial runs of ``signoff/prawn_slice_eco.toml``
(``--only lock,frozen,slack,electrical,lvs`` and, with the except list
written again for this build, ``--only lock,frozen``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 246 s
   PASS  electrical   13 of 13 items passed, 754 s
   PASS  slack        36 of 36 items passed, 756 s
   figures: period_ns=0.901 setup_slack_ns=0.002963 hold_slack_ns=0.004822
   PASS  frozen       12 of 12 items passed, 142 s

Whole runs with ``--record`` were started on these layouts at both levels
and did not end: two were killed when the machine ran out of memory with
other runs beside them, and the rest when its disk filled. No row of
``runs/signoff.csv`` was written.

On the frozen slice of these layouts a partial run (``signoff run
signoff/prawn_slice.toml --only slack,ir,lvs,electrical,clocks,routing``,
slice_p6) passes the slack check: setup +2.9 ps at SS in func, hold +4.4 ps, and reads the static drop as before (VDD 1.3929%, VSS 1.3017%),
and LVS and electrical pass as well.

The top built on that slice's views passes sign-off's slack check in a
partial run (``--only slack,electrical,lvs,clocks``, top_p7): every item of
both modes at SS and FF, hold +5.5 ps at FF, and electrical and LVS pass. A whole
run of the top of the same flow before the margin fix (top_whole_5, stopped
by the full disk after its clocks check) passed LVS, clocks, electrical,
static drop (VDD 1.35%, VSS 1.08% against 1.7%) and all function checks, and
missed hold by 1.2 ps at ``u_tile_buffer.g_sram[10].u_tb.u_macro/wd_in[43]``.
