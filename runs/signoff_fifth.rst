Partial sign-off runs on the flow of commit 45a39a0
===================================================

The flow changed at both levels since the partial runs of
``runs/signoff_fourth.rst``: setup repair at the slice's placement (commit
2cb80e9, ``runs/slice_place_repair.rst``) and RVT buffers barred at the
top's placement (commit 95ad7e0). This record judges both levels on that
flow, with the ECO stage of the top added (commit 2888ec2).

Builds
------

Everything below ran in the build folder of the landing checks of 45a39a0
(a clean clone, frozen RTL), whose slice and top were routed by those
checks on 6 and 3 threads. After them, in that folder:

1. ``make prawn_slice-final PNR_THREADS=8`` (fill, final report, GDS);
2. ``signoff run signoff/prawn_slice.toml --only slack,electrical -j 4``
   (out folder ``slice_p1_check``, 11 minutes);
3. ``make prawn_slice-views SLICE_VIEW_DB=6_final.odb`` and
   ``make prawn_mla-final PNR_THREADS=8``, which placed and routed the top
   again on the routed slice's views;
4. ``signoff run signoff/prawn_mla.toml --only slack,electrical,clocks -j 4``
   (``top_p1_check``, 21 minutes);
5. ``make prawn_mla-eco`` with ``TOP_ECO_SPEF`` naming the parasitics of
   ``top_p1_check``, then the same sign-off command with ``--only
   slack,electrical`` (``top_p2_check``, 6 minutes);
6. ``make flat-timing`` with the slice's parasitics of ``slice_p1_check``,
   before and after the ECO, and a scratch session of the same netlists for
   the register-to-register hold ends.

Results
-------

==================  ===============================  ==============================================
check               before (signoff_fourth.rst)      now
==================  ===============================  ==============================================
slice slack         36 of 36 items (fd40061)         36 of 36 timing items: setup +5.4 ps at SS,
                                                     hold +6.3 ps at FF (slice_p1_check)
slice electrical    128 pins over 0.32 ns at SS,     119 pins at SS (worst 0.61 ns), 28 at TT,
                    worst 0.50 ns                    10 at FF, in both modes
top electrical      13 of 13 items                   13 of 13 items (top_p1_check, top_p2_check)
top clocks          16 of 16 items (4d9745e)         16 of 16 items (top_p1_check, before the ECO)
top slack           setup met, hold -5.4 ps at FF    before the ECO: setup +46.6 ps, hold -3.4 ps
                    on 3 SRAM inputs (4d9745e)       at FF on 4 ends, both modes; after the ECO:
                                                     36 of 36 items, setup +46.5 ps, hold +9.8 ps
flat timing         setup -53.8 ps, hold -11.2 ps    setup met in every mode and corner (+4.8 ps);
                    (SS func), -30.5 ps (SS shift)   hold misses only at the top's input ports:
                                                     -7.7 ps SS func, -8.0 ps FF func, -1.7 ps SS
                                                     shift, -6.0 ps FF shift
==================  ===============================  ==============================================

Slice
-----

The slice's worst setup end is in the score tree and its worst hold end at
a query-store SRAM input:

.. code-block:: text

   setup/func/SS  0.005365 ns, u_score.g_lane[1].u_lane.u_dot.u_tree.cut_rows[2][22]$_DFF_P_/QN
                  to u_score.g_lane[1].u_lane.u_dot.u_tree.sum[27]$_DFF_P_/D
   hold/func/FF   0.006283 ns, u_attend.u_finalize.out_data[207]$_DFFE_PP_/QN
                  to u_query_store.g_qs[3].u_qs.u_macro/wd_in[207]

Sign-off failed the slack check only on its pending row, which it asks to
remove because nothing fails under it. Of the 119 slew misses at SS, 65 are
scan inputs; the worst three lie on one net of score lane 1 and the buffer
behind it:

.. code-block:: text

   u_score.g_lane[1].u_lane._0142_/A                         0.607458 (limit 0.32)
   rebuffer21165/A                                           0.570657
   u_score.g_lane[1].u_lane.exponent_pipe[0][2]$_DFF_P_/QN   0.570624

Top
---

On the routed slice's views the top met setup and missed hold at FF by
3.4 ps on four ends inside the quantizer, in both modes:

.. code-block:: text

   fail hold/func/FF: -0.003401 ns, u_quantizer.d_significand[29][4]$_DFFE_PP_/QN to
        u_quantizer.e_round_up[29]$_DFFE_PP_/SI; 4 of 33987 endpoints miss

The new ECO stage (``flow/prawn_mla/level.mk``, target ``prawn_mla-eco``,
running ``flow/common/eco.tcl`` as the slice's does) read that run's
parasitics and repaired with a hold margin of 5 ps:

.. code-block:: text

   [INFO FLW-0621] before the ECO: setup 32.7 ps, hold -3.4 ps, 0 slew misses
   [INFO RSZ-0032] Inserted 828 hold buffers.
   [INFO FLW-0622] 833 cells new or resized, 0 nets routed again
   [INFO FLW-0623] ECO route call 1: 0 violations
   [INFO FLW-0621] after the ECO, on the earlier extraction for nets it did not touch: setup 32.7 ps, hold 9.9 ps, 0 slew misses

The repair counted 9 ends under zero and took every end under the margin to
+9.9 ps; the 828 buffers hold 62 um2. The hold repair itself removed the
wires of the 753 nets that it changed, so the stage's own count of rerouted
nets reads 0; the router then routed them with no violation. Sign-off on
the result (``top_p2_check``) passed every timing item:

.. code-block:: text

   figures: period_ns=0.901 setup_slack_ns=0.046507 hold_slack_ns=0.009835

and failed the slack and electrical checks only on their pending rows,
which it asks to remove; ``top_p1_check`` asked the same of the clocks row.

Flat timing
-----------

``tools/flat_timing.tcl`` read the constraints before the parasitics. The
constraints take the mean clock arrival at the registers as the reference
of the port budgets, and read first it came from the tree without wires:
339.1 ps at FF against 438.1 ps at the input registers, so the input ports
read a hold miss of 23.8 ps. Commit 7e562b4 reads the parasitics first;
the same build then read 9.2 ps.

After the ECO, flat timing meets setup in both modes at both corners and
misses hold only from input ports: ``in_valid`` to the intake's clock gates
(-7.7 ps, SS func), ``in_data`` to the intake's port registers (-8.0 ps, FF
func) and ``scan_in`` to port registers' scan inputs (-1.7 ps SS shift,
-6.0 ps FF shift). In the top's own run those ports meet hold. Flat, the
mean arrival that the port budgets count from includes the four slices'
registers, so the ports' reference moves. Hold between registers, across
both levels, meets: the scratch session read +6.4 ps at FF (a query-store
SRAM input inside each slice) and +20.5 ps at SS, and +15.8 ps at FF on the
spine's port registers behind the slices' outputs.

Slice ECO
---------

The slice's own ECO stage (``make prawn_slice-eco PNR_THREADS=4`` with
``SLICE_ECO_SPEF`` naming the parasitics of ``slice_p1_check``) then ran on
the routed slice, and sign-off judged its result with ``--only
slack,electrical`` (``slice_p2_check``, 11 minutes):

.. code-block:: text

   [INFO FLW-0621] before the ECO: setup 4.8 ps, hold 6.4 ps, 119 slew misses
   [INFO RSZ-0038] Inserted 140 buffers in 140 nets.
   [INFO RSZ-0032] Inserted 234 hold buffers.
   [INFO FLW-0623] ECO route call 1: 2734 violations
   [INFO FLW-0623] ECO route call 2: 2451 violations
   [INFO FLW-0623] ECO route call 3: 2451 violations
   [INFO FLW-0621] after the ECO, on the earlier extraction for nets it did not touch: setup -20.8 ps, hold 8.7 ps, 38 slew misses

==================  ==================  ==================
check               slice_p1_check      slice_p2_check
==================  ==================  ==================
setup at SS         +5.4 ps             +8.2 ps
hold                +6.3 ps at FF       +8.7 ps
slew at SS, TT, FF  119, 28, 10 pins    25, 12, 7 pins
worst slew at SS    0.61 ns             0.56 ns
router violations   2,652               2,451
==================  ==================  ==================

The stage's own setup figure (-20.8 ps) comes from placement estimates on
the nets it rerouted; sign-off's extraction of the result met setup. The
worst slews left are scan inputs (``u_score.value_tag_pipe[1][4]``, 0.56 ns;
``u_attend.u_softmax.u_add.s_exponent[4]``, 0.50 ns). The top was not built
again on the views of the ECO'd slice.

What failed or went unchecked
-----------------------------

* Only slack, electrical and (at the top) clocks were run. Routing, LVS,
  DRC, static drop, power, clocks of the slice and the level check were not
  run on these layouts, and the slice's route keeps 2,652 router
  violations, so those checks would fail as before.
* The slack and clock figures of the slice come from a layout with shorts.
* The top's clocks check ran before the ECO; the ECO added data buffers
  only.
* Neither ``prawn_slice-final`` nor ``prawn_mla-final`` runs an ECO, and
  ``scripts/signoff_all.sh`` does not either: each ECO needs the parasitics
  of a sign-off run first. The layouts judged in ``top_p2_check`` and
  ``slice_p2_check`` were built by hand in the order above.
* Flat timing fails at the top's input ports, and the flat check's port
  reference is not the top's own; the record does not decide which
  reference integration uses.
