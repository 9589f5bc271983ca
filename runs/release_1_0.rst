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

=============  ===========================  ====================================
session        started, ended               steps
=============  ===========================  ====================================
1              2026-12-25 16:35 UTC, open   slice_final onward (in progress)
=============  ===========================  ====================================

Steps
-----

The table is filled in from ``build/signoff/steps.log`` as the steps end.

=========================  ======  ==========  ==========================================
step                       result  time        notes
=========================  ======  ==========  ==========================================
slice_final                --      --          in progress at the end of session 1
=========================  ======  ==========  ==========================================

Partial runs before the release
-------------------------------

These partial sign-off runs judged the fixes that the release commit holds,
on a scratch build of the same layouts (``runs/slice_eco_clock_gates.rst``):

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
=================  ==============================  ==========================================================
