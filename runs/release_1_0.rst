Release 1.0 run
===============

The release run is ``make signoff SIGNOFF_RECORD=1`` on commit 1ed7dce,
from an empty ``build/``, in a clone of the repository of its own
(``/var/cache/prawn-release/src``, with ``build/`` linked beside it), so that
later commits of records and documents do not touch it. It builds both
builds from RTL to GDS, runs the sign-off command on the four configurations
one at a time with ``--record``, the own checks on both builds and the
hand-off. The run is longer than a working session: it stops between steps
before the session's landing time (``SIGNOFF_UNTIL``) and continues in the
next session on the same commit from its first unfinished step
(``build/signoff/steps.log``).

Sessions
--------

=============  ===================================  ==========================================
session        started, stopped                     steps
=============  ===================================  ==========================================
1              2026-12-25 16:35 UTC, 18:52 UTC      slice_final to signoff_prawn_slice; stopped
                                                    before signoff_prawn_mla, whose 140 minutes
                                                    would have passed the landing time
=============  ===================================  ==========================================

Steps
-----

Times are wall times from ``build/signoff/steps.log``. Peak memory is the
machine's memory in use while the step ran.

=========================  ======  ==========  ==========================================
step                       result  time        notes
=========================  ======  ==========  ==========================================
slice_final                pass    617 s       frozen slice, RTL to GDS, closure ECO
slice_views                pass    30 s        three corners, one session each
slice_equiv                open    2,398 s     INCONCLUSIVE (exit 2) from the reset, the
                                               relation search's share of the hour used
                                               up at 2,393 s, 5.1 GB (row slice_equiv)
top_final                  pass    280 s       frozen top, RTL to GDS, closure ECO
eco_designs                pass    2 s         design files of the patched copy
eco_slice_final            pass    261 s       ECO stage on the closed frozen slice
eco_slice_views            pass    23 s
eco_slice_equiv            pass    50 s        ECO netlist proved against the patched RTL
eco_top_final              pass    37 s        frozen top with the ECO slice merged
signoff_prawn_slice        pass    4,480 s     SIGNOFF PASS prawn_slice: 28 passed; not
                                               applicable: frozen, antenna, rebuilt,
                                               levels, faults, record; peak 30.9 GB
=========================  ======  ==========  ==========================================

The rebuilt frozen slice is the slice of slice_rec: the components and nets
of its final DEF equal those of the scratch build behind slice_rec, and the
whole run gives the same figures (setup +2.915 ps at SS, hold +4.374 ps at
FF, 175.16 mW, drop 1.393% and 1.302%, clock slew 27.0 ps at TT).

``--record`` rewrote ``runs/signoff.csv`` in the clone with the same rows
and other line ends, so the checkout no longer matched its commit, and the
next start would have emptied ``build/``. The file was saved beside the
clone and restored before the run continued. From the next commit on, the
run's identity leaves that file out.

Partial runs before the release
-------------------------------

These partial sign-off runs judged the fixes that the release commit holds,
on a scratch build of the same layouts (``runs/slice_eco_clock_gates.rst``).
The last two ran beside the release run's build steps and in its idle time
after it stopped, never beside one of its sign-off runs:

=================  ==============================  ==========================================================
out folder         configuration, checks           result
=================  ==============================  ==========================================================
so_eco_part        prawn_slice_eco, frozen         equiv, lvs, slack, electrical and clocks pass (slew 59.9 ps)
                   clocks slack electrical lvs     on the stage's first trial; frozen fails on the except list
                   equiv                           of the old stage
so_eco_part2       prawn_slice_eco, frozen clocks  all pass: slew 38.5 ps at TT, setup +2.6 ps, hold +2.9 ps,
                   slack electrical                frozen 12 of 12
so_eco_pwr         prawn_slice_eco, power ir       175.4 mW, drop 1.39% / 1.30%, both pass
so_mlaeco_fn       prawn_mla_eco, design bench     design, bench, coverage pass; mutants 24 of 30 (80.0%),
                   coverage mutants                row prawn_mla_eco:mutants
so_mlaeco_tim      prawn_mla_eco, slack clocks     all pass: setup +28.6 ps, hold +3.5 ps
                   electrical
so_eco_rest        prawn_slice_eco, placement      placement, structure, rtl and routing pass; stopped before
                   structure routing rtl gatesim   gatesim and drc ended, when the release reached its first
                   drc                             whole sign-off run
so_eco_rest2       prawn_slice_eco, the rest but   15 checks pass, gatesim, drc and mutants among them; goals
                   lock and those above            errs only on the die area, which placement measures and
                                                   this partial run left out
=================  ==============================  ==========================================================

End of this run
---------------

The run did not continue after its first session. Its clone and ``build/``
under ``/var/cache`` were gone when the next session started, and commit
db569e3 then changed the spine (a pass's first key tile waits until no
weight row of the passes before it is outstanding), so commit 1ed7dce is no
longer the design to release. The slice's result above stands for the
record only. The whole sign-off runs on the layouts with that change are in
``runs/signoff_eighth.rst``.
