Testbench against the slice's mutant survivors
==============================================

The slice's mutant check (``signoff run signoff/prawn_slice.toml --only
lock,design,bench,mutants``) passed its bars with eight survivors. Each was
traced from the mutated expression to the behaviour that it changes at the
top-level ports, and the stimulus that shows that behaviour was added to the
special case (``tests/cases/special``, run as ``+test=stream +case=special``).
The run list keeps its twelve entries. Three survivors change nothing that the
ports show under the spine's schedule, and stay listed below.

New passes of the special case
------------------------------

Four passes follow the six that the case held before. They are built in
``model/stimulus.py`` and written with their expected results by
``tests/cases/gen_cases.py``.

Pass 6 scores its four tokens through rotary block 16 alone, so that
F = floor(x x 4096) takes the chosen values -1793, -7927, -53247 and -52892.
These give (pm, xi) = (48384, -1), (34271, -2), (32773, -13) and
(34803, -13), and the exact tile sum of p is 1 - 2^-25. That sum lies halfway
between 1 - 2^-24 and 1.0, so l rounds to 1.0 and r is exactly 1.0. Latent
block 0 of token 0 is 1.0, so that block normalizes to 189/256, which
quantizes to 94.5 as a tie and rounds to 94. Latent block 1 adds 0.5 from
token 2 at scale 130, whose pm >> 9 is 64, so that block quantizes to
94.5 + 2^-4, with bit 13 of the FP32 significand as the only bit below the
guard bit. Rows 0 to 15 of every head pick elements 0 to 15 of block 0, and
rows 8 to 15 add those of block 1.

Pass 7 scores its five tokens at 98,304 plus -16, -100, -500, -1000 and
-1900 sixty-fourths. With SCALE 1.0, m_new is 98,304, and x = s2 - m_new of
the first two tokens (-0.25 and -1.5625) keeps at most 8 of the 24
significant bits of the larger operand.

Passes 6 and 7 give query blocks 3 and 14 of every head one element of 2^102,
which makes the block scale 0xDF, one bit short of the invalid code, against
latent keys of zero in those blocks.

Pass 8 has a BF16 infinity in the queries of every head and is sent as
Q8 Q9 T8 W8 T9 W9, so that the pass start of pass 9 reaches the slices
while the last rows of pass 8 are still in the score lanes. Its normalized
latents are finite, so only the head's invalid flag makes those rows NaN.
Pass 9 holds its queries in the second slot, and also has query blocks 3 and
14 at 0xDF.

Survivors
---------

Each row names the mutant's number in ``mutants/mutants.csv``.

======  ==================================================  =============================================  ===========
number  mutant                                              behaviour at the ports and test                result
======  ==================================================  =============================================  ===========
10      prawn_fp32_quant.sv:22, bit 13 of ``buffer[i+1]``   pass 6, latent block 1 rounds 94.5 + 2^-4 up   caught
        stuck at 0, in the finalize quantizer               to 95; without bit 13 it is a tie and gives
                                                            94, so rows 8 to 15 of every head change
14      prawn_query_store.sv:120, bit 173 of                pass 6, head 1 of each slice; word 21 of the   caught
        ``query_scale[h]`` stuck at 1 in ``rd_invalid``     read (block 14 of the first slot, as the
                                                            netlist orders the words) reads 0xFF, and
                                                            the head's results turn NaN
27      prawn_fp32_add.sv:122, ``leading[4]`` stuck at 0    pass 7, x = -0.25 normalizes 16 places short   caught
        in the softmax adder                                and p of the top token becomes 0
29      prawn_softmax.sv:507, ``sum_term[19]`` stuck at 0   pass 6, the two tokens at xi = -13 lose        caught
                                                            2^-28 each, the tile sum rounds to
                                                            1 - 2^-24, r to 1 + 2^-23, and block 0
                                                            rounds up to 95
90      prawn_score_array.sv:161, ``read_query`` stuck at   none: see below                                listed
        1 in ``if (read_query)``
91      prawn_softmax.sv:708, ``p_full != 2'd0`` stuck at   none: see below                                listed
        1 in ``busy``
101     prawn_attend.sv:232, ``finished`` inverted as the   pass 8, the last two rows of head 15 are       caught
        condition of ``normalized_flags``                   computed after pass 9's start has cleared
                                                            the head flags, and are sent as numbers
                                                            instead of 0x7FC0
105     prawn_softmax.sv:92, ``i + 1 == queue_count``       none: see below                                listed
        stuck at 1 in ``queue_score``
======  ==================================================  =============================================  ===========

Every change was first tried on the mutant bench of the earlier mutant run
(its binary with ``+signoff_mutant=N``, the new case given by ``+cases=``),
where the unmutated run passes and each caught mutant fails at the output
beat named in the table::

  mutant 10   BENCH FAIL at 53962.242 ns: case special: output beat 96 mismatch
  mutant 14   BENCH FAIL at 54207.314 ns: case special: output beat 97 mismatch
  mutant 27   BENCH FAIL at 61580.196 ns: case special: output beat 112 mismatch
  mutant 29   BENCH FAIL at 54052.341 ns: case special: output beat 96 mismatch
  mutant 101  BENCH FAIL at 73432.852 ns: case special: output beat 143 mismatch

The mutant check was then run again on the committed case (out folder
``build/so_mut2``, 921 s). It draws the same mutants, catches all five in
``test=stream,case=special``, and leaves three survivors, all in control
logic::

  PASS  mutants      2 of 2 items passed, 921 s
    note: survivor 90 (control): rtl/slice/prawn_score_array.sv:161: ...
    note: survivor 91 (control): rtl/slice/prawn_softmax.sv:708: ...
    note: survivor 105 (control): rtl/slice/prawn_softmax.sv:92: ...

=================================  ================  ================
draw                               before            after
=================================  ================  ================
all modules (bar 26 of 30)         26 of 30          30 of 30
control logic (bar 14 of 20)       16 of 20          17 of 20
=================================  ================  ================

A mutant that makes a run hang counts as caught; seven in each draw do.

Survivors that the ports do not show
------------------------------------

Mutant 90 lets ``query_invalid_hold`` follow ``rd_invalid`` in every cycle
rather than only in the cycle after a query-store read. ``rd_invalid``
changes only at a read, and every read is followed by a cycle with
``read_query`` set, which loads the hold in both versions. Between reads the
hold already equals ``rd_invalid`` of the heads that the next use reads:
every key block of a first token reads all four heads, the second token and
the second head group reuse that read, and each W block reads the head it
names, whose tag stays in ``read_tag`` while the channel is idle. The two
versions differ only if a second-token key block followed a W block with no
first-token block between them, which the order on the ``bk_`` channel rules
out. The mutant is equivalent under the slice boundary's channel order, so
no bench at either level can catch it.

Mutant 91 holds the softmax unit's ``busy`` at 1. That signal reaches only the
slice's ``st_busy`` pin and the enable of its root clock gate. ``prawn_mla``
leaves ``st_busy`` of every slice unconnected, and the STATUS.BUSY that the
registers return is formed in the spine, so at the top the mutant only keeps
the slice's clock running while it is idle. The bench cannot see that
without reaching into the design. It would show at the slice's own pins, or
in the idle power figure.

Mutant 105 makes entry 11 of the score queue (the mutated netlist compares
the count with 12) take the incoming score, rather
than the one behind it, in a cycle that both pushes and pops. That changes a
result only if the queue then holds 13 or more scores. The p engine starts a
tile one cycle after its last score arrives and pops a token every four
cycles, and the first scores of the next tile arrive about 72 cycles later,
when at most three entries are left. A scratch copy of the bench that watched
the queue in slice 0 (not committed, since the bench may not reach into the
design) saw these figures in the runs it was given:

=========================================  ===========  =============  ===========================
run                                        pushes that  largest queue  largest queue at a push
                                           meet a pop   count          that meets a pop
=========================================  ===========  =============  ===========================
+test=workload                             64           16             3
+test=stream +case=special (before)        8            16             3
+test=backpressure +case=passes +seed=3    8            16             3
+test=backpressure +case=overlap +seed=5   1            16             3
+test=stream +case=sequence                0            16             0
=========================================  ===========  =============  ===========================

The same copy saw the p engine wait one cycle a tile for a free p buffer,
and never more. The queue would hold 13 scores at a push only if the engine
started a tile some 40 cycles late, which happens only while both p buffers
still wait for value sweeps, that is when the value sweep of the tile two
back has not ended about 1,100 cycles after that tile's p was ready. The
slice boundary allows idle cycles on ``bv_`` anywhere, but the spine's read
scheduler never holds a value sweep that long, and no input at the top ports
makes it do so. A bench at the slice's own pins could hold ``bv_`` and catch this
mutant.

Coverage
--------

The coverage check was run on the slice, tested where it stands, before and
after three more passes were added to the special case. Pass 10 runs at
SCALE -1.0, so the tile maximum of s2 comes from the smallest score, and its
first three tokens have latent scale 1, so some block values flush to zero.
Pass 11 runs at SCALE 2^120, where s2 overflows in heads 0, 2, 3 and 13, and
pass 12 at SCALE infinity, which makes every head invalid.

=================================  =====================  =====================
figure (aim 90%)                   before (so_cov)        after (so_cov2)
=================================  =====================  =====================
lines                              98.58% (1391 of 1411)  99.01% (1397 of 1411)
branches                           97.42% (567 of 582)    98.11% (571 of 582)
=================================  =====================  =====================

The check gives no figure for each module. Its list of points not reached
names three modules after the change:

==============  ===============================================================
module          points not reached
==============  ===============================================================
prawn_softmax   5: a SCALE write in the cycle of a pass start, scale2 of an l
                whose exponent is 255, the default state, and overflow of the
                tile sum and of l
prawn_recip     5: an l that is infinite, NaN, at exponent 254 or too large for
                a normal reciprocal
prawn_fp32_mul  1: the overflow branch of the rounding step
==============  ===============================================================

The tile sum and l stay below 16 times the number of tiles and at least
0.5, so the overflow and reciprocal points are not reached by any legal
input. A SCALE write that meets a pass start in the same cycle needs
control of the register bridge's crossing to one clk cycle, which the bench
does not have. The multiplier's overflow branch in its rounding step was
not reached even by pass 11, although that pass's overflowing heads do send
0x7FC0 as expected.

Open
----

The test for mutant 101 depends on the latency from a W block to its row
result being longer than the latency of the next pass start to the slice.
In this run two rows of head 15 are still in flight when the flags clear.
A change of slice latencies can close that window, and the test then passes
without catching the mutant. The mutant run above used the special case
before passes 10 to 12 were added. A second run on the final case
(``build/so_mut3``, 733 s) gives the same verdicts, with the same three
survivors. The three listed survivors stay within the
bars (26 of 30 and 14 of 20), but they are weaknesses of testing the slice
only where it stands.
