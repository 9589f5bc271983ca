Slice attention back end
========================

The back end of a slice (``prawn_attend``) turns the scores of its four
heads into normalized latents. It keeps the online softmax of each head,
accumulates the scaled value products of every tile, merges them into the
FP32 accumulators in AB0-AB7, and after the pass's last tile writes the
normalized latents, quantized to block INT8, to the query store. The
arithmetic is the one that the interface specification defines in its
sections Online softmax, Value accumulation, Normalization and up-projection,
and Invalid results. This page gives the structure, the latency of each step
and the cycle budget of a tile.

Ports
-----

=====================  ====  =====================================================
port                   dir   function
=====================  ====  =====================================================
clk, gclk              in    free-running clock, gated clock of the slice
rst_n                  in    slice reset, synchronous
ps_valid, ps_slot      in    pass start: SCALE copy, m = -inf, l = +0, flags clear
sc_valid               in    score event, one per slot in key order
sc_token_valid         in    the slot holds a token
sc_tile_last           in    last slot of the tile
sc_pass_last           in    slot of the pass's last tile (not used)
sc_score[127:0]        in    FP32 score of local head h in [32h+31:32h]
sc_invalid[3:0]        in    sets the flags of the heads
bv\_ (11 signals)       in    value beats, registered by the slice ingress
win_valid, win_write   in    window access: word 0 SCALE, words 4-7 SINK
win_addr, win_wdata    in    word and write data of the access
win_rdata[31:0]        out   read data, one cycle after win_valid
nl_valid               out   normalized block towards the query store
nl_ready               in    the query store takes the block
nl_head, nl_block      out   local head and block of the beat
nl_data[255:0]         out   32 INT8, element i in [8i+7:8i]
nl_scale, nl_invalid   out   block scale, block held an infinity or NaN
norm_invalid[3:0]      out   flags as of the last normalization
value_ready            out   pulse: p and alpha of the next tile are ready
norm_done              out   pulse: the last block has been taken
head_nan[3:0]          out   flags of the current pass
busy                   out   work in flight, one cycle late
=====================  ====  =====================================================

Units
-----

=============  ======================  =======  ==============================================
instance       module                  clock    function
=============  ======================  =======  ==============================================
u_softmax      prawn_softmax           both     window words, SCALE copy, m and l, score queue,
                                                p engine, p and alpha buffers
u_value        prawn_value_array       gclk     alignment exponents, LANES lanes of
                                                prawn_value_lane
u_merge        prawn_merge             gclk     snapshot of the partials, LANES / 16 FP32 a
                                                cycle into the banks
u_banks        prawn_acc_banks         gclk     AB0-AB7 (u_ab_0 to u_ab_7)
u_finalize     prawn_finalize          gclk     reciprocal (prawn_recip), normalization, block
                                                quantizer (prawn_fp32_quant), nl\_ output
=============  ======================  =======  ==============================================

Only the window registers of u_softmax (SCALE and the read data) are on the
free-running clock. The pass's start values of m and l (minus infinity and
+0) are set in u_softmax at the pass start, and the merge decides the first
tile from ``bv_tile_first`` alone, so a later change of the start values
stays inside u_softmax.

Softmax
-------

Scores enter a queue of 32 tokens (two tiles) in key order. On arrival the
largest and the smallest score of each head over the tile's valid tokens are
kept. Because rounding is monotonic, the tile maximum of s2 is
``mul(largest, SCALE)``, or ``mul(smallest, SCALE)`` for a negative SCALE,
so the scores are read only once.

When a tile is complete and a p buffer is free, the p engine forms the four
tile maxima through the shared multiplier, takes the ceiling and m_new, and
then sweeps the 64 scores of the tile, one head a cycle: ``mul``, ``add(s2,
-m_new)`` and the exp2 step. Each finished token (four heads of
``{p > 0, xi, pm}``) is shifted into the p buffer, and the exact tile sum of
p is kept per head in units of 2^-47. The epilogue then passes, per head,
``add(m, -m_new)`` for alpha and ``add(scale2(l, alpha), rne(sum))`` for l
through the same adder. alpha is kept as an integer held at -256, below
which any finite l or acc flushes to zero. ``value_ready`` pulses when the
tile's p and alpha are in the buffer.

The engine pops a token every four cycles and the score array pushes one
every 18 cycles at 128 lanes (36 at 64). The queue can still fill while
both p buffers wait for value sweeps, but the spine's tile buffer holds four
tiles, so a fifth tile's scores start only after the oldest sweep has ended,
and the engine then drains the queue faster than it fills. An assertion in
u_softmax fails on a push into a full queue.

The p buffers are rotated by one token on every value beat, so the value
array always reads entry 0. This relies on the order of the bv\_ channel
(16 look-ahead beats, then slots 0 to 15 of each block), and an assertion
in prawn_attend fails on a value beat without a ready tile.

Value array and merge
---------------------

Lane 32j + e serves element e of local head j (head ``bv_group`` x HPC + j).
For each head the array forms the aligned weight ``pm >> (E - ks - xi)`` of
the beat, and 3 x that weight, once; each lane selects its multiple from the
FP4 code and adds it, negated by the carry in, into its 25-bit partial in a
one-cycle loop. A slot with ``bv_token_valid`` low or p = 0 gets the weight
0, and it is left out of E. E(h, b + 1) is formed from ``bv_next_scale``
during block b, so a block starts without a gap.

The partials are final in the cycle after the block's last add. The merge
then copies them into its snapshot, with E - 143 and alpha of each head, and
takes LANES / 16 lanes a cycle (8 at 128 lanes, 4 at 64), so a block is
merged during the 16 beats of the next: ``fp32(P, E - 143)``, the bank read,
``scale2(acc, alpha)`` (+0 on the pass's first tile, without a read) and the
add.

Element e of head h and block b is word e / 2 (even element in bits [31:0])
of bank (e / 2) mod 8, at row 32h + 2b + e / 16. At 128 lanes a merge cycle
reads four words of one row from banks 0-3 or 4-7 and writes four words
six cycles later. A write is never to the row being read, because each row
is merged once a tile and the next chunk of the same banks belongs to
another row.

Normalization
-------------

After the merge of the pass's last block, the finalize forms ``r = rne(1 /
l)`` for each head by restoring division, one quotient bit a cycle. It then
streams the pass's 2,048 elements through one multiplier, one element a
cycle in block order. Each bank word is read once, with its even element,
and its odd element follows in the next cycle. The products go to the block
quantizer (prawn_fp32_quant), which holds one block of 32 elements and
quantizes it one element a cycle while the next block is pushed in, so a
block comes out with the last push of the next one. A 65th block of fill
elements, which gives no output, pushes the last block out. The block is
sent on nl\_ and held until ``nl_ready``. The push that delivers a block
waits while the previous block is still unsent. ``norm_done`` pulses after
the last block is taken, and ``norm_invalid`` then takes the head flags of
the pass.

The normalization takes 65 x 32 = 2,080 cycles of streaming after the
reciprocals, and 2,092 to 2,196 cycles from the end of the merge to
``norm_done`` in the back-end bench.

Head flags
----------

The flags of the pass are cleared at the pass start and set by:

* ``sc_invalid`` of a score event;
* a SCALE that is not finite, and an overflow of s2, x or l of a valid token;
* an overflow of ``fp32(P, E - 143)`` or of the merged acc;
* the reciprocal of a zero or non-finite l, an overflow of o, and a block
  that quantizes as invalid.

``head_nan`` shows the flags while the pass runs.

Latency
-------

Cycles of gclk, measured in the back-end bench (seed 7, six passes) at 64
and 128 lanes, with a p buffer free and ``nl_ready`` high three cycles in
four. The indented steps are counted from the RTL schedule.

==============================================================  =============
step                                                            cycles
==============================================================  =============
last score of a tile to ``value_ready``                         106
  tile maxima (4 multiplications)                               8
  ceiling and m_new                                             3
  sweep of 64 scores (mul, operand register, add, exp2)         77
  alpha and l                                                   17
last beat of a block to the merge snapshot                      4
last beat of the pass to the end of the merge                   27
reciprocals of four heads                                       105
one normalized block, streaming                                 32
end of the merge to ``norm_done``                               2,092 to 2,196
==============================================================  =============

Tile budget
-----------

At 64 lanes the score array takes 16 x 36 = 576 cycles a tile, which sets
the period. The other units fit inside it:

====================  ==================  =====================================
unit                  cycles of a tile    note
====================  ==================  =====================================
score queue           576                 one push per token
p engine              106                 18% of the tile
value sweep           544                 two head groups of 16 + 256 beats
merge                 512                 16 cycles a block at 4 FP32 a cycle
banks                 512                 2 reads and 2 writes a cycle
====================  ==================  =====================================

The value sweep of a tile ends 106 + 544 = 650 cycles after its last score
when the sweeps run without gaps. The previous sweep ends 74 cycles after
this tile's last score, before its ``value_ready``, so sweeps never overlap.
The tile buffer slot of a tile is written again when the scoring of the
third tile after it starts, two tile periods (1,152 cycles) after its last
score, which leaves a margin of 502 cycles. At 128 lanes the same sum is 106
+ 272 = 378 cycles against 576, a margin of 198 cycles. The margin is
derived from the latencies above, not measured at the top level.

The finalize adds about 2,200 cycles to a pass, against 16 x 17 x D beats
of W.

Trial synthesis
---------------

prawn_attend was synthesized alone in a scratch folder with the project's
synthesis script, at the SS corner with the LVT, RVT and SLVT cells, a
901 ps clock on clk and gclk with 30 ps of uncertainty and the slice's
derates, and ports at 100 ps. Figures are the synthesis estimate of the
layout (no placement).

=========================  =======  =========  ==========  ================
build                      cells    registers  area (um2)  901 ps
=========================  =======  =========  ==========  ================
prawn_attend (64), before  75,384   19,160     13,841.0    missed by 41 ps
prawn_attend (64)          67,151   19,004     12,940.1    met by 2 ps
prawn_attend (128)         95,196   25,287     17,394.0    met by 14 ps
=========================  =======  =========  ==========  ================

The first row is the RTL before the three-stage adder and the serial
finalize. The worst path now lies in the one-cycle partial loop of a value
lane. Synthesis sizes cells until a path just meets the clock, so the slack
does not show the margin. Behind input registers the three-stage adder alone
meets 450 ps, against about 585 ps for the two-stage form.

At 64 lanes the registers are 10,084 in u_softmax, 3,419 in u_value, 3,266
in u_merge and 2,232 in u_finalize. The score queue (4,096) and the two p
buffers (2,944) hold the four tiles that the tile buffer can have in flight
in the back end, so they set most of the softmax. The back end is still
above its aim of 55,000 cells and 14,000 registers at 64 lanes.
