Slice RTL timing, third round
=============================

On the landed floorplan the slice of commit aa90485 placed at -239.8 ps
worst setup slack at SS (TNS -32.64 ns, 547 failing ends). Two groups of
paths came from the floorplan rather than from logic depth: the merge's
snapshot sat about 97 um from the int-to-FP32 conversions that read its
lowest chunk (350 ps of wire), and the softmax state register steered the
32-bit operand selects of the adder and the multiplier over nets of 210 to
470 um. This round changed the RTL of those two units only, on branch
wt-rtl3, with the flow and floorplan of aa90485. Every run is
``make prawn_slice-report PNR_THREADS=4``, timed on ``3_place.odb`` at SS
with the 5% derates and 30 ps of setup uncertainty by placement estimates,
followed by the trial global route of ``report_place.tcl``.

Fix
---

* Merge (commit 29cbc3c): the snapshot's lowest chunk (100 bits) and its
  10-bit exponent get a register of their own before the conversions, and
  the bank read, alpha and the write tags move a cycle later to meet the
  terms. The merge ends one cycle later, 28 cycles after the pass's last
  beat in place of 27, counted from the RTL.
* Softmax (commit cf2cc20): every consumer of the state register takes its
  select or enable from a flop of its own, set a cycle ahead from the next
  state and count (the adder's two operand selects with a copy for each
  head, the multiplier select, issue and queue pop, the epilogue results,
  commit and busy). The state register feeds only its own sequence, and the
  schedule is unchanged cycle for cycle.

Results
-------

=====  ===========================  =======  ======  ========  =======  =====  ===========  ===========
run    RTL                          cells    flops   WNS ps    TNS ns   ends   tracks over  routable
                                                                               115%
=====  ===========================  =======  ======  ========  =======  =====  ===========  ===========
base   aa90485                      103,420  27,601  -239.8    -32.64   547    19,004       crowded (a)
r1     merge change alone           103,786  27,735  -368.0    -11.51   350    24,274       crowded (a)
r2     merge and softmax (cf2cc20)  104,408  27,756  -94.6     -10.32   456    17,346       crowded (a)
=====  ===========================  =======  ======  ========  =======  =====  ===========  ===========

(a) "will route, but it is crowded".

In r2 no path from the softmax state fails (they were -218.4 to -28.2 ps).
The worst path is the score tree's products to ``cut_rows[2]`` at -94.6 ps,
then the merge's new chunk register to ``s_normalized`` (-84.2, -81.7 and
-63.8 ps, about 106 um apart) and ``s_normalized`` to ``pipe[0]`` (-72.7 ps,
204 um of wire over a 0.6 um distance). In r1 the placer put the new chunk
register beside the snapshot and the path from it read -368.0 ps, so the
merge's result depends on where the placer puts one register, and the one
register is not a dependable fix.

Checks
------

Before the two commits the slice and top benches passed on the combined RTL
(``signoff run --only lock,design,bench``, 15 and 16 items, 36 cycles a
token at 64 lanes), as did the unit benches of the slice and of the
int-to-FP32 conversion (156 passed). The back-end bench of the attend unit,
which the units script does not run, passed bit-exact on both changes at 64
and 128 lanes, and failed on three broken copies (read data a cycle early,
read address a cycle early, a softmax operand head a cycle late). Verilator
lint is clean on the slice.

What failed or went unchecked
-----------------------------

* WNS is -94.6 ps against the -45 ps aim. The score tree, the running sums
  and the merge adders were not changed in this round.
* A form of the merge change that registers the chunk as sign and magnitude
  (16 more flops, the negation beside the snapshot) passed the back-end
  bench at two seeds, but its placed run was not finished; it is not
  committed.
* One placement per RTL only; r1 against r2 shows the merge's path moving by
  hundreds of ps between placements.
* Not run on the new RTL: mutants, coverage, gate simulation, equivalence,
  hold, the fast corner, a clock tree or a route. The merge's new latency is
  not yet in the slice attention back end document.
* The branch is not merged: with the RTL frozen, the change waits until it
  has passed the checks above and been routed, so main keeps the frozen RTL
  and the placed figure of -239.8 ps.
