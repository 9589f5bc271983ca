CI route checks
===============

Two landing checks of CI were repaired. Until then, CI stopped the flow at
detailed routing and judged only the router's violations and open nets, so
negative slack on a routed layout passed. The slice's equivalence step could
not fail either, because the runners made every failure of a step open when a
row of ``signoff/pending`` named it, and the row ``slice_equiv`` was written
for the undecided result alone.

The runs below are the CI slice and top steps run one at a time from an empty
``build/`` on branch ci-route-checks, at 4 threads (CI itself gives the slice
6 and the top 3): ``make place``, ``make prawn_slice-views`` and
``make prawn_slice-route`` (438 s) for the slice, and ``make place`` (72 s) and
``make prawn_mla-route`` (223 s) for the top on the placed slice's views. Both
routes end with 0 router violations. The whole of ``scripts/ci.sh`` and
``make signoff`` were not run.

Routed timing
-------------

``make prawn_slice-route-timing`` and ``make prawn_mla-route-timing`` extract
the routed database with the flow's rules and time it with the flow's
constraints and libraries, setup at SS and hold at FF, each in a session of
its own (``flow/common/route_timing.tcl``). On the CI layouts:

===========================  ======  ==========  ============  =========  =====
layout                       check   WNS         TNS           endpoints  time
===========================  ======  ==========  ============  =========  =====
slice, routed                setup   -71.8 ps    -4,779.5 ps   296        24 s
slice, routed                hold    +5.4 ps     0 ps          0
slice, after closure ECO     setup   +4.5 ps     0 ps          0          22 s
slice, after closure ECO     hold    +6.5 ps     0 ps          0
top, routed                  setup   +70.3 ps    0 ps          0          19 s
top, routed                  hold    +3.6 ps     0 ps          0
===========================  ======  ==========  ============  =========  =====

The routed slice's worst path runs from the score array's value tag pipe into
an adder's alignment register::

  route timing: setup at SS, WNS -71.8 ps, TNS -4779.5 ps, 296 endpoints under zero
  Startpoint: u_score.value_tag_pipe[4][6]$_DFF_P_
  Endpoint: u_score.g_sum[1].u_accumulate.u_add.s_aligned[0]$_DFF_P_
                               -71.8   slack (VIOLATED)

The closure ECO's own reading of the same layout is close to it: setup
-71.5 ps with a TNS of -5,274.5 ps, and hold +7.2 ps (Log excerpts, CI route
checks). It loads both corners in one session and reads the constraints
before the extraction, which moves the port budgets' reference.

The routed slice misses setup at SS until its closure ECO runs, so the miss
was not written into ``signoff/pending``. A row there would have made any
later miss open as well, however large. ``make prawn_slice-eco`` took 152 s
on this layout and closed it to +4.5 ps, with 0 router violations on its
route. CI now runs the ECO after the slice's route check, checks the ECO's
route (``slice_eco_route_check``) and times the ECO's layout
(``slice_route_timing``). The top meets both checks on its routed layout, so
it gets no ECO in CI, and ``top_route_timing`` times its route.

The new CI steps were then run in order through CI's step runner on the same
route, at 4 threads::

  == slice_eco: pass in 132 s
  == slice_eco_route_check: pass in 0 s
  == slice_route_timing: pass in 18 s
  == top_route_timing: pass in 19 s

They add 132 to 152 s of ECO (two runs) and about 20 s of timing to the
slice's branch of CI, and 19 s to the top's branch. The slice's equivalence
step then starts about 3 minutes later than before. The top's timing reads
the placed slice's views, as the top does in CI.

Bad inputs for the timing step
------------------------------

The first three were run through the step runner of ``scripts/ci.sh`` (its
``step`` function, taken from the script), each with a copy of the
constraints in which only the period of ``clk`` is changed. The last named a
constraints file that does not exist and was run with make alone.

========================  ===================  ==========  ==========  ========
layout                    constraints          setup       hold        result
========================  ===================  ==========  ==========  ========
slice after the ECO       clk at 841 ps        -55.5 ps    +6.5 ps     fail
top, routed               clk at 841 ps        +10.3 ps    +3.6 ps     pass
top, routed               clk at 781 ps        -49.7 ps    +3.6 ps     fail
slice, routed             missing file         --          --          fail
========================  ===================  ==========  ==========  ========

The top's setup slack exceeds 60 ps, so the top needed a period 120 ps short
to fail. The slice's log and the runner's line::

  route timing: setup at SS, WNS -55.5 ps, TNS -61736.8 ps, 2103 endpoints under zero
  route timing: hold at FF, WNS 6.5 ps, TNS 0.0 ps, 0 endpoints under zero
  outcome: negative
  make: *** [/work/h2/flow/prawn_slice/level.mk:70: prawn_slice-route-timing] Error 1
  == slice_route_timing: fail in 23 s

and the one with no constraints, after the timer's error (Log excerpts, CI
route checks)::

  outcome: failed

No bad input was tried for hold alone.

Equivalence outcomes
--------------------

The equivalence script now exits with the checker's own status and ends on
``outcome: WORD``. The runners of CI and ``make signoff`` make a failing step
open only when its row covers it (``scripts/pending.py``), and the row
``slice_equiv`` now starts ``undecided only:``. Netlists that differ from
the RTL by one gate were run as CI's step ``slice_equiv`` (``make equiv
LEVEL=prawn_slice`` through CI's step runner) with that row in place:

==============================================  ===============  ========  ======
netlist                                         checker          time      step
==============================================  ===============  ========  ======
routed, hold buffer before ``cfg_rdata[8]``     NOT-EQUIVALENT   5:47      fail
turned into an inverter                         (exit 1)
synthesized, inverter before ``cfg_rdata[8]``   NOT-EQUIVALENT   4:42      fail
turned into a buffer                            (exit 1)
synthesized, one AND2 in ``u_attend`` turned    INCONCLUSIVE     17:06     open
into an OR2, no reset                           (exit 2)
the same, from the reset (``rst_n=0``, 8        INCONCLUSIVE     24:21     open
cycles) with a budget of 1,800 s                (exit 2)
synthesized, a cell that no library holds       REJECTED         0:01      fail
                                                (exit 3)
==============================================  ===============  ========  ======

The checker's verdicts stand in the tools' Log excerpts (CI route checks).
It found the routed copy's difference at ``cfg_rdata[8]``, and that copy's
log in CI's runner ends::

  equiv: prawn_slice: FAIL (exit 1, /var/cache/h2/build_mutant/prawn_slice/equiv/out)
  outcome: different
  == slice_equiv: fail in 350 s

The same copy through the step runner of ``make signoff`` (its ``skipped``
and ``step`` functions, taken from the script) failed the same way, and the
run's status became 1::

  fail slice_equiv in 285 s (log build/signoff_mutant_route/slice_equiv.log)

The routed copy's log was also replayed (``cat`` of the log, exit 2) through
the ``step`` function of ``scripts/ci.sh`` before and after the repair:

==============================  ==================
runner                          result
==============================  ==================
before (commit db569e3)         ``open``
after                           ``fail``
==============================  ==================

The AND2 copy shows what the row still lets through. The checker found no
relation between the registers of that copy, with or without the reset (the
second run used up the relation search's share at 1,461 s), so the
difference ends undecided, and that outcome is open. The row says so.

Not run
-------

* The whole of ``scripts/ci.sh`` and ``make signoff``. The new steps ran
  alone, at 4 threads where CI gives the slice 6 and the top 3.
* ``slice_equiv`` and ``top_equiv`` on the unchanged netlists. After these
  runs CI's ``slice_equiv`` was pointed at the closure ECO's netlist
  (``build/prawn_slice/final/prawn_slice.v``), whose timing it judges, in
  place of the routed netlist before the ECO; that step has not been run
  on it outside CI.
* A bad input for hold alone, and for ``slice_eco_route_check``, which runs
  ``scripts/route_check.py`` on the ECO's report and log.
* The refused outcome through the runner of ``make signoff``, where only the
  routed copy was run, and the failed outcome (exit 5, or no reference from
  synthesis) anywhere.
