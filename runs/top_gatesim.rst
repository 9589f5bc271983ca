Gate simulation of the top level
================================

The sign-off gate simulation of prawn_mla runs prawn_tb on the spine's
netlist with the four slices as RTL, once on the synthesized netlist and once
on the final one. Each of the twelve bench runs is repeated from three random
starts and from all ones, so every register and memory of the spine netlist
and of the slice RTL begins with a value that no reset has set. In the first
whole sign-off run every run stopped on a slice assertion. The cause is that
start state, not the netlist, and the bench now holds assertions off until
the power-up reset has passed the reset stages.

Cause
-----

The main reset reaches the slice logic through seven flops that have no
reset of their own, one clk edge each:

=================================================  ======  ================================
flop                                               level   in the synthesized netlist
=================================================  ======  ================================
``u_control.u_reset.u_sync_main_rst``, 2 stages    spine   ``sync_first$_DFF_P_``,
                                                           ``sync_second$_DFF_P_``
``u_control.u_reset.main_stage[1]``, ``[2]``       spine   ``main_stage[1]$_DFF_P_``, ``[2]``
``g_side[i].u_port.slice_rst_n``                   spine   ``slice_rst_n$_DFF_P_``
``u_ingress.rst_pin_q``                            slice   RTL
``u_ingress.rst_int_n``                            slice   RTL
=================================================  ======  ================================

The bench holds rst_n low from time zero, so the slice's ``rst_int_n`` is 0
from the seventh clk edge on and holds its start value before that. Every
slice assertion is enabled by ``rst_int_n``, which is the ``rst_n`` of the
slice's units. A start value of 1 therefore arms them while the valid flags
and counters that they check still hold random values. The root gate opens
for any set valid or status flop, so ``gclk`` runs in that window as well.

The RTL bench starts from zeros, where ``rst_int_n`` is 0, and the slice's
own gate simulation has no assertions, so only the top's gate simulation met
this. The hardware is not affected, because the reset clears whatever the
slices did before it arrived. The bench passes from every start once the
assertions are left out, as shown below.

Evidence
--------

``signoff run signoff/prawn_mla.toml --only gatesim`` on commit 59bd850
(``build/signoff/gsim1``) stopped all 48 runs on the synthesized netlist
within the first two clk cycles. Each start gave the same line in every test:

=======  ========  =====================================================
start    time      assertion
=======  ========  =====================================================
seed 1   0 ns      ``prawn_attend.sv:96`` in ``u_u_slice_0.u_attend``
seed 2   1.35 ns   ``prawn_attend.sv:96`` in ``u_u_slice_0.u_attend``
seed 3   0 ns      ``phases_apart`` in ``u_u_slice_3.u_score``
ones     0 ns      ``rows_in_turn`` in ``u_u_slice_0.u_score``
=======  ========  =====================================================

The first failing run is ``synth/test=workload`` from seed 1::

  [0] %Error: prawn_attend.sv:96: Assertion failed in prawn_tb.dut.u_u_slice_0.u_attend: 'assert' failed.

In that run, a monitor bound into each slice showed the internal reset
already high at time zero in slices 0 and 1. Slice 1 also held a key beat
and a held beat together, which is the state that ``key_beat_spacing``
forbids::

  u_u_slice_0 t=0 pin=1 pin_q=1 int=1 bk=0 hold=0 bv=1 p_ready=0
  u_u_slice_1 t=0 pin=1 pin_q=0 int=1 bk=1 hold=1 bv=1 p_ready=0

The stops at 0 ns come from an edge that Verilator sees while the random
start values of the clocks settle. The failure does not depend on that edge,
because seed 2 stops at the second real clk edge (logged as [1000]).

The RTL alone stopped in the same way from every start when it was built
with the gate simulation's options (``--x-initial unique``) and run with
``+verilator+rand+reset+2``. From seed 2 it stopped on the assertion that the
first sign-off run had reported::

  [0] %Error: prawn_score_array.sv:122: Assertion failed in prawn_tb.dut.u_slice_1.u_score.g_hold.key_beat_spacing: 'assert' failed.

The first assertion to fire depends only on the start values, and these
follow the variables of each build, so another netlist names another one.

With ``+verilator+noassert``, the workload run passed on the RTL and on the
netlist from seeds 1 to 3 and from all ones. A second monitor logged every
``bk_``, ``bv_`` and ``ql_`` beat at the slices' pins. After the power-up
reset, both models carried the same 220,708 beats in the same order and with
the same contents from every start. The netlist was 11 clk cycles ahead
throughout, and that lead came from the bench.

The first register read after a reset was driven on the hclk edge where
``wait_open`` returned. The RTL slave sampled it on that edge, and after
answering it took the address still on the bus as a second read, which cost
eight hclk cycles. The netlist's slave sampled the old bus values on that
edge. With the drive moved 50 ps after the edge, every beat of the seed 2 run
arrived on the same clk edge in both models.

Fix
---

The bench turns assertions off at time zero and turns them on just before
rst_n first rises in ``power_up``. By then rst_n has been low for at least 21
clk cycles, so every reset stage holds 0, and every later reset in the tests
is judged with assertions on. The RTL is unchanged. The reset stages are
meant to have no reset, an enable that exists only in simulation would need
code that the RTL may not hold, and the hardware is correct.

The fix was seen to fail on a bad input. A scratch module forced
``u_slice_1.u_score.hold_valid`` high from 800 to 820 ns. With the fixed
bench, the workload run then stopped at 801 ns on ``key_beat_spacing``, from
zeros and from seeds 1 and 2.

The first access after a reset is now driven 50 ps after the edge, as every
other access of the bench is.

Results
-------

========================================  =========================  ==========================
run                                       before (commit 59bd850)    after
========================================  =========================  ==========================
bench, RTL from zeros                     16 of 16 items,            16 of 16 items,
                                          bench_cycles 48,329        bench_cycles 48,229
gatesim, synthesized netlist              0 of 12 tests              12 of 12 tests
gatesim, final netlist                    not run, no DEF            12 of 12 tests
========================================  =========================  ==========================

A gatesim test passes only from all four starts. The bench figures come from
``build/signoff/bench0`` (``--only bench``) and ``bench1`` (``--only
lock,design,bench``, all three passed). The gatesim figures come from
``gsim1`` and ``gsim3``. ``gsim3`` failed only on the pending row, which is
now removed, and ``gsim4`` then passed 24 of 24 items.

What the check needed
---------------------

The synthesized netlist needs the slice's Liberty, so ``make
prawn_slice-views`` (slice synthesis, floorplan and placement, about 7
minutes) came first and then ``make prawn_mla-synth`` (8 s). The second half
of the check reads ``build/prawn_mla/final/prawn_mla.def``, which ``make
prawn_mla-final`` writes after ``make prawn_slice-final``, since the top's
GDS takes in the slice's. The final netlist was built in this worktree's
build folder on views of the placed slice and on a slice route that kept
6,936 router violations. Its 13,155 spine flops are scan flops, with
``scan_en`` held at 0 as [[inserted]] says. Its timing is not that of the
sign-off layout, which the gate simulation does not read.

What failed or went unchecked
-----------------------------

* The mutant check was not run again on the changed bench, so the figures
  of the top's mutant record predate it. Coverage (``build/signoff/cov1``,
  lines 99.27%, branches 98.76%) and the four-state reset check
  (``scripts/xcheck_reset.sh``, and its early mode, which failed as it must)
  passed on it.
* ``ahb_acquire`` also returns on an hclk edge when it had to wait for the
  bus. No access holds the bus when the ports reopen after a reset, so the
  first access is not affected, but the bench does not enforce that.
* The bound monitors and the forced probe were scratch files in the build
  folder and were not kept.
