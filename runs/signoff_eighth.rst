Whole sign-off runs after the spine fix
=======================================

Commit db569e3 changed the spine so that a pass's first key tile waits until
no weight row of the passes before it is outstanding
(``runs/short_pass_bench.rst``). The slice's RTL did not change. Every
layout of this record was built from an empty ``build/`` on commit 11a505c,
which adds the bench test ``short_pass`` to both bench run lists, with
``PNR_THREADS=4`` and ``SYNTH_THREADS=4``:

=============================================  ==================================================
make target                                    result (flow's extraction, after the closure ECO)
=============================================  ==================================================
``prawn_slice-final``, ``prawn_slice-views``   setup +4.8 ps, hold +7.2 ps, 0 slew misses
``prawn_mla-final``                            setup +43.6 ps, hold +8.2 ps, 0 slew misses
``prawn_slice_eco-final``, ``-views``          setup +4.9 ps, hold +5.1 ps, 0 slew misses
``prawn_slice_eco-equiv``                      PASS, the ECO netlist against the patched RTL
``prawn_mla_eco-final``                        the top above with the ECO slice's GDS
=============================================  ==================================================

Later commits of this session changed documents, records, CI scripts and
``signoff/pending`` only, so the layouts are those of every commit up to the
one that adds this record. The whole runs below ran one at a time with
``-j 4 --record`` from ``/work/main`` (``signoff run signoff/NAME.toml -j 4
--out build/signoff/NAME --record``); the peak memory is the machine's
memory in use, sampled every 5 s. Until the top's run started, the project's
own checks, the slice's equivalence run and a partial run of the top's
function checks ran beside the slice's run, which made it slower than
before.

Slice, whole run slice_fix
--------------------------

``signoff run signoff/prawn_slice.toml -j 4 --record``: 138 minutes, peak
memory in use 38.1 GB (with the runs beside it). Every check passes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1831 s
   PASS  power        3 of 3 items passed, 3940 s
   PASS  ir           2 of 2 items passed, 4652 s
   PASS  drc          3 of 3 items passed, 7764 s
   PASS  gatesim      24 of 24 items passed, 8028 s
   PASS  mutants      2 of 2 items passed, 8234 s
   SIGNOFF PASS prawn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of slice_rec (``runs/signoff_seventh.rst``): setup
+2.915 ps at SS, hold +4.374 ps at FF, 175.16 mW, drop 1.393% on VDD and
1.302% on VSS, clock slew 27.0 ps at TT, port-register skew 15.2 ps at SS,
and the same 19 rows of ``runs/signoff.csv``. The slice's layout is
therefore the one signed off before the mend. The gate-level simulations
took longer than before, since the run ``+test=reset_sweep,short_pass``
simulates about 267,000 cycles on both netlists with four start states
each; gatesim ended at 8,028 s.

The project's own equivalence run of the closed netlist from the reset
(``make equiv LEVEL=prawn_slice EQUIV_NETLIST_prawn_slice=build/prawn_slice/final/prawn_slice.v
EQUIV_RESET=rst_n=0 EQUIV_RESET_CYCLES=8 EQUIV_WALL_S=3600``) ended
undecided, as before, and the row ``slice_equiv`` covers that outcome:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2498 s; no-proof no relation between the registers was found
   Elapsed (wall clock) time (h:mm:ss or m:ss): 41:38.09
   Maximum resident set size (kbytes): 5200672
   outcome: undecided

Top, whole run top_fix
----------------------

``signoff run signoff/prawn_mla.toml -j 4 --record``, with slice_fix under
``build/signoff/prawn_slice`` for the level check: 127 minutes, peak memory
in use 35.5 GB (with the partial runs below beside it).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1178 s
   PASS  lvs          7 of 7 items passed, 1665 s
   PASS  clocks       16 of 16 items passed, 2321 s
   PASS  routing      6 of 6 items passed, 2780 s
   OPEN  ir           0 of 2 items passed, 2844 s
           fail drop/VDD: 3.9901 % (at most 1.5), 27.9 mV at u_slice_1 (379.296, 128.877)
           fail drop/VSS: 2.8043 % (at most 1.5), 19.6 mV at u_slice_2 (86.4, 389.883)
   PASS  gatesim      24 of 24 items passed, 3593 s
   OPEN  mutants      1 of 2 items passed, 4879 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 7626 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN prawn_mla (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +50.5 ps at SS (``out_ready`` into the output packer's clock gate)
and hold +6.6 ps at FF (``u_quantizer.ql_data[36]`` to the broadcast
register), against +28.6 ps and +3.5 ps on top_rec. The drop check reads
what it read on top_rec, since its block model sets the figure at the
slices (row ``prawn_mla:ir``). The mutants' survivors are the seven of
top_rec (0, 11, 14, 15, 17, 19 and 28), each argued in
``runs/top_mutants_third.rst`` to change no output; the draw now also holds
one in ``rows_out`` of the intake (mutant 3), which the bench catches as a
hang. The DRC check took most of the run: 489 windows, at first beside the
gate-level simulations, which now include the joined run
``+test=reset_sweep,short_pass``. Its 21 figures replace the top's rows of
``runs/signoff.csv`` (cell area 10,119 um2, 36,993 cells after synthesis,
805.7 mW with the slices' own runs, wire length 1.575 m).

A partial run of the top's function checks (``--only
lock,design,bench,coverage,mutants -j 2``) beside the slice's run had given
the same result for bench, coverage and mutants.

Own checks
----------

The project's own checks ran on the final layouts of both builds with the
commands of ``scripts/signoff_all.sh`` (``CHECK_THREADS=3``):

==========================  ======  ==================================================================
check                       result  figures
==========================  ======  ==================================================================
scan shift, slice           pass    64 chains of 431 to 432 flops (late change 431 to 479)
scan shift, top             pass    284 chains of 109 to 484 flops, 123,559 scan flops (late change
                                    124,107)
four-state reset            pass    frozen and late change; the early probe fails as it must
flat timing, both levels    pass    SS func setup +4.5 ps, FF func hold +8.2 ps, shift +8.4 / +8.2 ps
                                    (late change: +4.7 ps, +5.2 ps)
routed floorplan rules      pass    slice and top, both builds, 0 misses
SLVT share                  pass    slice 7.08% of 123,162 cells; engine 7.07% of 563,561 cells (late
                                    change 7.12% of 569,997)
slice clock skew            pass    port registers within +15.5 ps at SS and -17.8 ps at FF
top clock skew              pass    slices' registers within 5.7 ps of the spine's mean (799.7 ps at
                                    SS, 459.4 ps at FF), boundary registers within 23.9 ps
idle power, whole engine    pass    4.445 mW idle against 318.6 mW full load at TT (1.4%), standard
                                    cells, macros left out; estimate
==========================  ======  ==================================================================

CI on a clean clone
-------------------

``.ci/run`` with an empty HOME ran on a clone of commit 9ce2e95 with its own
empty ``build/``, beside the top's whole run, and again on commit 89bd1e3
alone (34 minutes). Both times 24 steps passed, none failed,
and ``slice_equiv`` was open under its row (INCONCLUSIVE after 16 minutes
on the closure ECO's netlist, without the reset). The new steps gave:

==========================  ======  ====================================
step                        time    result
==========================  ======  ====================================
``slice_eco``               111 s   pass
``slice_eco_route_check``   1 s     pass, 0 router violations
``slice_route_timing``      19 s    setup +4.5 ps at SS, hold +6.5 ps at FF
``top_route_timing``        16 s    pass
``slice_function``          348 s   pass, the joined bench run included
``top_function``            617 s   pass, mutants open (23 of 30)
==========================  ======  ====================================

Top static drop stand-in
------------------------

``make ir-standin NAME=prawn_mla`` (even) and ``IR_LOAD=map`` on the drop
check of the top's whole run (``runs/ir_standin.rst`` gives the method),
43 s and 1.6 GB each after the netlists were written:

============  ======  ======  ======  ======  ======  ======  ======
run           VDD     VDD     VDD     VSS     VSS     VSS     result
              worst   spine   slices  worst   spine   slices
============  ======  ======  ======  ======  ======  ======  ======
lumped        3.990%  --      3.990%  2.804%  --      2.804%  FAIL
even          1.231%  1.231%  0.906%  1.592%  1.592%  0.929%  FAIL
current map   2.006%  1.261%  2.006%  2.636%  1.618%  2.636%  FAIL
top_rec even  1.386%  1.386%  0.906%  1.372%  1.372%  0.929%  PASS
============  ======  ======  ======  ======  ======  ======  ======

The slices' figures are those of top_rec, since the grid and the slices did
not change. The spine's worst cell is now ``clkbuf_2_1_0_clk``, a BUFx12f
of the clock tree placed at (234.6, 286.2) um, at the die's centre where
the four slices' inner edges meet, on both nets:

.. code-block:: text

   VDD: spine worst 1.231% at ITermNode_M1_235062_286470 (clkbuf_2_1_0_clk)
   VSS: spine worst 1.592% at ITermNode_M1_235062_286200 (clkbuf_2_1_0_clk)

On top_rec the worst spine cells were other clock buffers (1.386% and
1.372%). The new placement of the spine, after the netlist changed, put a
large buffer of the tree into the band where the mesh drop is highest, and
its own current through its M1 rail comes on top. The even stand-in thus
fails on VSS by 0.09%, a miss of the design rather than of the check's
model. It is listed as ``frozen_ir_standin`` (and ``eco_ir_standin`` for the
late change's top, which keeps this layout). Keeping the tree's large
buffers out of the centre band, or more vias and straps there, needs a new
layout of the top and its whole run; neither was tried in this session.

Late change's top, partial run
------------------------------

``signoff run signoff/prawn_mla_eco.toml --only slack,clocks,electrical -j 2``
on the late change's top of 11a505c (the frozen top's layout with the ECO
slice's views), beside the top's whole run: all three pass.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 442 s
   PASS  slack        36 of 36 items passed, 443 s
   PASS  clocks       16 of 16 items passed, 2146 s
   figures: setup_slack_ns=0.050477 hold_slack_ns=0.006649 clock_slew_ps=43.687

Setup and hold equal the frozen top's. A second partial run (``--only
lock,design,bench,coverage -j 2``) on the patched copy passed lock, design,
bench (16 of 16 items, the joined run ``+test=reset_sweep,short_pass`` and
the sink run among them) and coverage. No whole run of ``prawn_slice_eco``
or ``prawn_mla_eco`` was made on these layouts in this session.

Not run
-------

* Whole runs of ``prawn_slice_eco`` and ``prawn_mla_eco`` on these layouts,
  and the own checks that read their extraction (the late change's clock
  skew at both levels and its idle power).
* ``make signoff`` as one run, and the hand-off. The steps above were run
  one at a time with the same commands.
* The stand-in on the late change's top, which keeps the frozen top's grid
  and spine (rows ``eco_ir_standin``, ``eco_ir_standin_map``).
