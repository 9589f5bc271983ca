Whole sign-off runs with --record, and the top's clock branches
===============================================================

The runs of this record judge the layouts that the flow of commit 0557f80
built for the slice (the closed route of ``runs/slice_route_fourth.rst``,
run d, with the closure ECO's margins in ps), and the top that the flow of
commit 5e1cca8 built on that slice's views: the same top flow, with the
slice clock branches drawn to one length (below). Every whole run here ran
alone on the build machine (15 cores, 47 GB), with ``-j 4``; its peak memory
is the machine's memory in use, sampled every 5 s while it ran.

The locked limits of this revision share the static drop evenly, 1.5% in
the slice and 1.5% at the top (commit ecb66a5).

Slice, whole run slice_rec
--------------------------

``signoff run signoff/prawn_slice.toml -j 4 --record``, on the slice layout
of commit 0557f80 (checkout of commit ecb66a5): 77 minutes, peak memory in
use 28.0 GB.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 3615 s
           drop/VDD: 1.3929 % (at most 1.5), 9.75 mV at clkbuf_leaf_370__2393_ (133.218, 125.55)
           drop/VSS: 1.3017 % (at most 1.5), 9.11 mV at clkbuf_leaf_348__2393_ (128.574, 125.82)
   PASS  drc          3 of 3 items passed, 4238 s
   PASS  mutants      2 of 2 items passed, 4595 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_token_cycles=36 bench_lanes=64 ... synth_cells=1.0341e+05 die_area_um2=44603 core_area_um2=43677 cell_area_um2=20825 wire_length_um=1.016e+06 power_mw=175.16 period_ns=0.901 setup_slack_ns=0.002915 hold_slack_ns=0.004374 timed_endpoints=1.1991e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS prawn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes: lock, placement, size, structure, grid, design, equiv,
lvs, crossings, electrical, slack, corners, rtl, macros, bench, coverage,
routing, exceptions, constrained, clocks, sdc, power, ir, gatesim, drc,
mutants and goals. Slack: setup +2.9 ps at SS (func), hold +4.4 ps at FF,
the worst hold at the input ``bk_data[34]``. Clocks: slew at TT 27.0 ps of
60 ps, port-register skew 15.2 ps at SS of 45 ps. The static drop, 1.39% on
VDD and 1.30% on VSS, lies within the slice's 1.5%. Power (175.2 mW) and the
drop rest on the typical-only SRAM and register-file models and are
estimates. The 19 figures are the rows of ``runs/signoff.csv`` for
``prawn_slice``.

Top clock branches, equal length (build top_k)
----------------------------------------------

On the top of commit 0557f80 the own clock check (``make
clock-skew-prawn_mla``) found the slices' registers 21.5, 20.8 and 22.0 ps
from the spine's mean at FF, over the 20 ps that the slice's -20 ps output
hold budget covers, while at SS all four lay within 11.8 ps. The branches
were the cause: ``u_slice_0`` and ``u_slice_1`` (south) had about 115 um of
branch wire in four stages and seven buffers of padding, ``u_slice_2`` and
``u_slice_3`` (north) about 500 um in four stages. Balanced at SS, the
padded branches arrived 30 to 43 ps early at FF, where a buffer is nearly
twice as fast and the wire is not.

``flow/prawn_mla/slice_clock.tcl`` now draws all four branches to the
length of the longest: the south branches run up the spine's axis past
their pin's row and turn back, so that each has the same wire, and each
branch has one ``BUFx12f`` stage every 60 um (9 stages of 514 um). The
balance of the slices against the spine's registers is unchanged.

Build top_k: ``make prawn_mla-final PNR_THREADS=4`` on the slice views of
the layout above (5.5 minutes from synthesis to GDS). The closure ECO ended
at setup +30.7 ps and hold +6.6 ps on the flow's extraction.

======================  =======================  =========================
check                   top of 0557f80           top_k
======================  =======================  =========================
slice pins at SS        325.0 to 341.9 ps        387.4 to 394.4 ps
slice pins at FF        176.0 to 219.5 ps        221.7 to 226.2 ps
slices vs spine, SS     -5.3 to +11.8 ps         -15.0 to -8.0 ps
slices vs spine, FF     -21.5 to +22.0 ps        -15.8 to -11.3 ps
own clock check         FAIL at FF               PASS at SS and FF
======================  =======================  =========================

The top_k figures come from ``make clock-skew-prawn_mla`` on the flow's
extraction of the top (one RC set for both corners), with the slice's
insertion delay from ``make clock-skew-prawn_slice`` on sign-off's
extraction of the slice (run slice_rec): 398.5 ps at SS, 226.2 ps at FF.

Flat timing across both levels on top_k (``make flat-timing``, the flow's
extraction of both layouts) passes in all four runs:

.. code-block:: text

   FLAT PASS: SS func: max wns 4.5 ps, min wns 16.2 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: FF func: max wns 95.1 ps, min wns 6.7 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: SS shift: max wns 465.6 ps, min wns 16.2 ps, max tns 0.0 ps, min tns 0.0 ps
   FLAT PASS: FF shift: max wns 673.2 ps, min wns 6.7 ps, max tns 0.0 ps, min tns 0.0 ps

Late change: the patched bench's registers run
----------------------------------------------

The ECO configurations read the patched copy's design description (commit
98561f7), so sign-off's bench check ran the patched bench on the patched
RTL for the first time: ``signoff run signoff/prawn_slice_eco.toml --only
bench`` failed one run of 15:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 81 s
           fail run/test=registers,cases=cases: BENCH FAIL at 2574.595 ns: SINK[0] sequence: SCALE ffff0000, SINK ff800000, ID 504d4c41, SINK after a write 0000ffff; expected ffff0000, 0, 504d4c41, 0

The pipelined SINK sequence of the registers run was added to the frozen
bench (commit 111a9b3) after ``eco/tb.patch`` was written, and expected the
frozen reserved reads of 0. The patch now expects the value that SINK[h]
holds and the complement written to it, and writes the head's sink back
afterwards (commit 5e15672). The same check then passed 15 of 15 runs
(``so_eco_bench2``). The bench had not failed in ``make eco-bench`` because
that target ran before commit 111a9b3.
