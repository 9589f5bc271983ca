PRAWN-MLA interface
===================

PRAWN-MLA computes the decode attention of one 16-head group over a
latent-compressed KV cache. It takes queries, cached tokens and up-projection
weights on one 256-bit input stream and returns BF16 head outputs on one
256-bit output stream. Configuration and status use a 32-bit AHB-Lite slave.
This document specifies what is seen at the ports and registers of the engine
(``prawn_mla``) and of its hardened head slice (``prawn_slice``), fully enough
to verify from. The derivations behind the sizes and budgets are in the plan.

Top-level ports
---------------

Every port is on the south edge. Inputs are sampled and outputs launched on
the rising edge of their clock.

=================  =====  ======  =====================================================
port               dir    clock   function
=================  =====  ======  =====================================================
clk                in             main clock, 901 ps
rst_n              in     async   main reset, active low
hclk               in             AHB clock, 1,250 ps, asynchronous to clk
hresetn            in     async   AHB reset, active low
in_valid           in     clk     input beat valid
in_data[255:0]     in     clk     input beat
in_kind[1:0]       in     clk     segment kind of the beat (0 Q, 1 T, 2 W)
in_last            in     clk     last beat of a segment
in_ready           out    clk     input beat accepted when in_valid and in_ready
out_valid          out    clk     output beat valid
out_data[255:0]    out    clk     output beat, 16 BF16
out_last           out    clk     last output beat of a pass
out_ready          in     clk     output beat taken when out_valid and out_ready
ahb_hsel           in     hclk    AHB-Lite slave select
ahb_haddr[11:0]    in     hclk    byte address
ahb_htrans[1:0]    in     hclk    transfer type
ahb_hwrite         in     hclk    write
ahb_hsize[2:0]     in     hclk    size, only 3'b010 (word) is accepted
ahb_hburst[2:0]    in     hclk    ignored
ahb_hprot[3:0]     in     hclk    ignored
ahb_hwdata[31:0]   in     hclk    write data
ahb_hready         in     hclk    bus ready
ahb_hreadyout      out    hclk    slave ready
ahb_hresp          out    hclk    slave response, 1 is ERROR
ahb_hrdata[31:0]   out    hclk    read data
scan_en            in     async   scan enable, 0 in mode func
scan_in[S-1:0]     in     clk     scan chain inputs, S = SPINE_CHAINS + 4 SLICE_CHAINS
scan_out[S-1:0]    out    clk     scan chain outputs
=================  =====  ======  =====================================================

Both streams follow the usual valid/ready rule: a beat is transferred in a
cycle where valid and ready are both high, valid and the beat stay stable
until then, and ready may change at any time. The chain counts are fixed in
``rtl/prawn_pkg.sv``. Chains ``scan_in[SPINE_CHAINS-1:0]`` belong to the
spine and chain ``SPINE_CHAINS + i*SLICE_CHAINS + j`` is chain j of slice i.

Passes and segments
-------------------

A pass is one decode step of the 16 heads. The input stream carries three
segments for each pass, in the order Q, T, W. The segment kind is taken from
the first beat of a segment and ``in_last`` marks its last beat.

=======  ========  ==========================================================  ===============
segment  in_kind   content                                                     beats
=======  ========  ==========================================================  ===============
Q        0         16 heads x 576 BF16 queries, head-major                      576
T        1         N tokens of the KV cache, N >= 1                             11 N
W        2         16 heads x D rows of 512 FP8 E4M3 up-projection weights      16 x 17 x D
=======  ========  ==========================================================  ===============

D is 16 x OUT_ROWS, with OUT_ROWS as captured at the pass start. The output
stream returns 16 x D BF16 results for the pass, head-major, 16 to a beat,
with ``out_last`` on the last beat of the pass.

Segment order
~~~~~~~~~~~~~

The engine holds the queries of at most two passes. The only overlap allowed
is the next pass's Q segment, which may be sent once the current pass's Q
segment is complete, either before or after its T segment. Every other
segment of pass n+1 waits until W of pass n has been sent. The accepted
orders are therefore Q0 T0 W0 Q1 ..., Q0 Q1 T0 W0 T1 ..., and Q0 T0 Q1 W0
T1 ....

The intake tracks the expected kinds. A segment whose first beat has a kind
that is not expected (a third Q, a T or W out of turn, or kind 3) is
discarded up to and including its ``in_last`` beat, and ERROR.SEQ is set.
Its first three beats may wait behind the segment before it; from its fourth
beat on it is accepted at full rate. Only the first beat's ``in_kind`` is
read; later beats of a segment may carry any kind. This avoids the deadlock
in which a third Q would wait for a query slot that only the T segment
behind it can free.

The lengths of Q and W are fixed. If ``in_last`` is missing on the expected
last beat, or present on another beat, the count governs and ERROR.FORMAT is
set. A T segment ends at ``in_last``. If its length is not a multiple of 11,
the incomplete last token is dropped and ERROR.FORMAT is set. A T segment
shorter than 11 beats (N = 0) sets ERROR.FORMAT and the pass returns its
16 x D results with unspecified values. A malformed segment never stops the
stream.

ERROR.SEQ and ERROR.FORMAT are set when the intake takes in the beat that
shows the error, at the latest when the fourth beat after it is accepted.

Pass start
~~~~~~~~~~

The pass starts when the first beat of its T segment is accepted. At that
beat the engine copies OUT_ROWS and the other per-pass registers of the
spine, and the copy serves the whole pass. SCALE and SINK[0] to SINK[15] are
copied in the slices when the pass start reaches them, at least 11 clk
cycles after the beat and later while the beat waits in the intake. At the
ports a SCALE or SINK write is therefore used as follows:

* A write whose OKAY comes before the first T beat of a pass is accepted
  applies to that pass.
* A write whose address phase starts after the pass's first output beat
  applies from the next pass.
* A write in between is taken by that pass or by the next. A SCALE write is
  taken by the same pass in all four slices.

SCALE and SINK writes keep their bus order, so a pass that takes a write
also takes every earlier one.

Beat layouts
~~~~~~~~~~~~

Bits of an element i within a beat are counted from bit 0 of ``in_data``.

Q beat j of head h (j = 0 to 35) carries query elements 16j to 16j+15 of
head h as BF16, element 16j+i in bits [16i+15:16i]. Elements 0 to 511 are the
absorbed latent part, 512 to 575 the rotary part. Query block b (0 to 17) is
elements 32b to 32b+31, that is beats 2b and 2b+1.

A token is 11 beats:

====  ======================================================================
beat  content
====  ======================================================================
0-7   latent FP4 E2M1, elements 64k to 64k+63 in beat k, element 64k+i in
      bits [4i+3:4i]; block 2k is bits [127:0], block 2k+1 is bits [255:128]
8     rotary FP8 E4M3 elements 0 to 31, element i in bits [8i+7:8i] (block 16)
9     rotary FP8 E4M3 elements 32 to 63 (block 17)
10    E8M0 scales: latent block b in bits [8b+7:8b] (b = 0 to 15), rotary
      block 16 in [135:128], rotary block 17 in [143:136]; [255:144] ignored
====  ======================================================================

A W row is 17 beats. Beat 0 holds the 16 E8M0 block scales of the row, block
b in bits [8b+7:8b], bits [255:128] ignored. Beat 1+b holds the 32 FP8 E4M3
weights of block b, element i in bits [8i+7:8i]. Rows come in order r = 0 to
D-1 for head 0, then head 1, and so on. Row r of head h gives output element
r of head h.

Output beat k of head h holds results 16k to 16k+15 of that head, result
16k+i in bits [16i+15:16i].

Arithmetic
----------

Every value is defined below to the bit, so that the reference model and the
RTL agree exactly.

Element formats
~~~~~~~~~~~~~~~

* BF16 and FP32 are IEEE formats. Subnormal inputs are read as zero of the
  same sign.
* FP4 E2M1 codes 0 to 7 have the magnitudes 0, 0.5, 1, 1.5, 2, 3, 4 and 6,
  and bit 3 is the sign. The integer ``k4 = 2 x value`` lies in -12 to 12.
* FP8 E4M3 has bias 7 and no infinity. Exponent 0 is subnormal
  (m/8 x 2^-6). Code S.1111.111 is NaN. The integer ``k8 = 512 x value`` is
  exact and lies within +-229,376.
* An E8M0 scale s stands for 2^(s-127); s = 255 is NaN.
* INT8 block values lie in -127 to 127.

Invalid results
~~~~~~~~~~~~~~~

Non-finite values are not carried through the datapath. Each head has an
invalid flag for the pass, which is cleared at the pass start and set by:

* a query block that holds a BF16 infinity or NaN (its scale becomes 255);
* a valid token whose key or value data holds a NaN element or a scale of
  255 (this sets the flag of every head);
* an FP32 result below that overflows (its magnitude rounds to 2^128 or
  more), or a SCALE that is not finite;
* a SINK[h] of +inf or NaN (this sets the flag of head h alone).

Every result of a head whose flag is set is the BF16 NaN 0x7FC0. A W row
that holds a NaN weight or scale, or whose sum overflows, gives 0x7FC0 for
that row alone. ERROR.NAN is set whenever a NaN result is sent. A BF16
result that overflows in the final rounding is sent as infinity.

FP32 operations
~~~~~~~~~~~~~~~

All FP32 arithmetic flushes subnormals to zero and rounds to nearest, ties to
even:

* ``rne(x)``: the exact real x rounded to 24 significant bits with unbounded
  exponent. If the rounded magnitude is below 2^-126 the result is zero with
  the sign of x; at 2^128 or above it overflows.
* ``add(a, b) = rne(a + b)`` and ``mul(a, b) = rne(a x b)``; an exact zero sum
  is +0.
* ``scale2(a, k)`` for an integer k is ``a x 2^k``, flushed to zero below
  2^-126. ``scale2(a, -inf) = +0``.
* ``fp32(i, e)`` for an integer i and an integer e is ``rne(i x 2^e)``; zero
  gives +0.

Query quantizer
~~~~~~~~~~~~~~~

The spine turns each 32-element BF16 query block into INT8 values and one
E8M0 scale. The same rule turns each FP32 block of the normalized latents
into INT8 in the slice. For an element with biased exponent e and
significand M with its hidden bit (M has 8 bits for BF16, 24 for FP32),
emax is the largest e in the block (0 if every element is zero).

* The block scale is ``s = max(emax - 6, 0)``, so ``X = s - 127``.
* Each element is ``q = sign x min(127, rnd(M x 2^(e - F - X)))`` where
  F = 134 for BF16 and 150 for FP32, and ``rnd`` rounds to the nearest
  integer, ties to even. Zero elements give 0.
* A block holding an infinity or NaN gets s = 255 and q = 0, and sets the
  head's invalid flag.

Scores
~~~~~~

Key block b of token t (b = 0 to 15 latent FP4, 16 and 17 rotary FP8) has
scale ks and integers k (k4 or k8); the query block has scale qs and INT8
values q. The block value is ``v_b = fp32(sum(q x k), qs + ks - 254 - c)``
with c = 1 for FP4 and c = 9 for FP8. The score is the running sum from +0,
``s = add(s, v_b)`` for b = 0, 1, ..., 17 in that order.

Online softmax
~~~~~~~~~~~~~~

Tokens are taken in tiles of 16 slots. A slot past N holds no token. Per head
the softmax keeps the running maximum m (an integer-valued FP32) and
denominator l. They start at the pass start from the head's sink logit, at
-inf and +0 when the sink is -inf (its reset value) and for a finite sink
at the values given under Sink logit. For each tile:

1. ``s2 = mul(s, SCALE)`` for each valid token; empty slots get s2 = -inf.
2. ``m_new = max(m, ceil(max over valid tokens of s2))``.
3. For each valid token ``x = add(s2, -m_new)``, which is at most 0. With
   ``F = floor(x x 4096)``: if F < -131072 then p = 0. Otherwise
   ``xi = floor(F / 4096)`` (-32 to 0), ``fr = F - 4096 xi`` (0 to 4095),
   and ``p = pm x 2^(xi - 15)`` with
   ``pm = T[i] + (((T[i + 1] - T[i]) x (fr & 63)) >> 6)`` with ``i = fr >> 6``,
   where ``T[i] = floor(32768 x 2^(i/64) + 0.5)`` for i = 0 to 63 and
   T[64] = 65536. Empty slots have p = 0.
4. ``alpha = m - m_new``, formed as an exact integer (or -inf while m is
   -inf, which is on the first tile of a head without a sink). Any alpha
   below -2^24 acts as -inf.
5. ``l = add(scale2(l, alpha), rne(sum of p over the tile))``, the tile sum
   formed exactly.

Sink logit
~~~~~~~~~~

The sink logit of head h (``sink`` below) is the FP32 value of SINK[h] as
copied at the pass start. It is a base-2 logit in the domain of s2: it is
compared with ``s2 = mul(s, SCALE)`` as it stands and is never multiplied by
SCALE. A sink logit given in natural-log units beside the scaled scores is
therefore programmed as that value times log2 e, rounded to FP32. A
subnormal sink is read as zero of the same sign.

For a finite sink the start values of the head are formed with the
operations of the tile steps:

1. ``m0 = ceil(sink)``, the integer-valued FP32 of step 2 (values in (-1, 0]
   give +0, and a sink of magnitude 2^23 or more gives itself).
2. ``x0 = add(sink, -m0)``, which lies in [-1, 0].
3. ``l0 = pm x 2^(xi - 15)``, the weight p that step 3 forms from x0. Here
   xi is -1 or 0, so l0 lies in [0.5, 1] and FP32 holds it exactly.

m starts at m0 and l at l0, and the tile steps then run unchanged. On the
first tile ``alpha = m0 - m_new`` is finite, but the accumulators do not use
alpha on that tile, so the sink reaches the results only through l. The sink
has no value vector. It adds its weight to l, and the normalized latent
``o = mul(acc, r)`` shrinks by its share.

A sink of -inf means no sink. m and l then start at -inf and +0, so every m,
l, alpha, acc, result, head flag and ERROR bit is bit-identical to the engine
without the sink logit, for every N (N = 0 included) and for heads flagged by
their queries or tokens. A sink of +inf or a NaN (either sign, any
payload) sets the head's invalid flag. No other value is treated specially.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - sink
     - start of m and l
     - outcome
   * - -inf (reset value)
     - -inf and +0
     - As without the sink logit, bit for bit.
   * - +inf
     - not used
     - The head is invalid. Its results are 0x7FC0, STATUS[16+h] is 1 from
       the pass's last output beat and ERROR.NAN is set. Other heads are not
       affected.
   * - NaN
     - not used
     - As for +inf.
   * - above every s2 of the pass
     - m0 and l0
     - m stays at m0 and every alpha is 0. Each token's x is taken against
       m0, so the tokens lose weight to the sink, and a token whose x is
       below -32 gets p = 0. If every token's x is below -32, acc is +0, the
       results are +0 (0x0000) apart from W rows that hold a NaN, and the
       head's flag stays clear. A token whose x overflows still sets the
       flag as under Invalid results (with the largest sink, 0x7F7FFFFF,
       any s2 at or below -2^103).
   * - equal to the running maximum (an integer that no ceiling of s2
       exceeds)
     - the sink and 1.0
     - A tie between m and a tile's ceiling keeps m, so m stays at the sink
       and every alpha is 0. The sink weighs exactly 1, as a token with
       s2 = m would.
   * - 127 or more below the first tile's ``ceil(max of s2)``
     - m0 and l0
     - ``scale2(l0, alpha)`` flushes to +0 on the first tile, so m, l and
       every result are those of a sink of -inf.
   * - +0, -0 or subnormal
     - +0 and 1.0
     - A sink of zero.
   * - any but -inf, on a pass with N = 0
     - not specified
     - The results, STATUS[31:16] and ERROR.NAN of the pass are
       unspecified. ERROR.FORMAT is set as for any N = 0 pass.

Value accumulation
~~~~~~~~~~~~~~~~~~

For head h and latent block b of a tile, the alignment exponent is
``E = max(ks(t, b) + xi(h, t))`` over the valid tokens with p > 0 (E = 0 if
there is none). Each of the 32 elements of the block gets the exact partial
``P = sum over those tokens of (pm(h, t) >> (E - ks(t, b) - xi(h, t))) x k4``
with the shift truncating; |P| is below 2^24. The accumulator is then

* on the pass's first tile: ``acc = fp32(P, E - 143)``;
* otherwise: ``acc = add(scale2(acc, alpha), fp32(P, E - 143))``.

Because E includes the weight exponent of each token, a token whose p is
negligible cannot shift out the contribution of a token with p near 1.

Normalization and up-projection
-------------------------------

After the last tile, ``r = rne(1 / l)`` per head and the normalized latent is
``o = mul(acc, r)``, quantized by the rule above into 16 INT8 blocks. Each W
row gives ``y = add(...add(add(+0, v_0), v_1)..., v_15)`` where v_b is formed
as a score block from the weight block (scale ws, k8) and the normalized
latent block (scale os, q) with c = 9. The result is y rounded to BF16, nearest
even, or 0x7FC0 as stated under Invalid results.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only word accesses
(``ahb_hsize`` = 3'b010) to the addresses below are performed. Any other
size, an unaligned address or an address not listed ends with the two-cycle
ERROR response and has no effect. ``ahb_hburst`` and ``ahb_hprot`` are
ignored; every beat of a burst is decoded as a single transfer.

========  ===========  ======  ==========  ==========================================================
address   name         access  reset       function
========  ===========  ======  ==========  ==========================================================
0x000     ID           RO      0x504D4C41  identification
0x004     STATUS       RO      0           [0] BUSY, [1] Q_AHEAD, [31:16] NAN of the last pass
0x008     ERROR        RW1C    0           [0] SEQ, [1] FORMAT, [2] NAN, [3] CFG
0x00C     OUT_ROWS     RW      8           [3:0] output rows per head / 16, 1 to 8
0x010     PASS_COUNT   RO      0           passes whose last output beat was sent
0x014     TOKEN_COUNT  RO      0           N of the last T segment
0x100     SCALE        RW      0x3F800000  FP32 softmax scale times log2 e, all slices
0x140+4h  SINK[h]      RW      0xFF800000  FP32 sink logit of head h (h = 0 to 15), base 2, -inf for none
========  ===========  ======  ==========  ==========================================================

* BUSY is 1 from the first accepted beat of a pass until its last output
  beat is sent, and while any segment is still being taken in. Q_AHEAD is 1
  while the queries of two passes are held. A pass's queries are held from
  the last beat of its Q segment until the last beat of its W segment is
  accepted, so Q_AHEAD can fall before that pass's output is sent.
* STATUS[16+h] holds the invalid flag of head h for the last completed
  pass, updated with the pass's last output beat. TOKEN_COUNT is updated when
  the T segment of a pass ends. A discarded segment leaves it unchanged.
* Writes to read-only registers end with OKAY and have no effect.
* An overflow inside a W row gives 0x7FC0 for that row and does not set the
  head's invalid flag.
* A write of 0 or of 9 to 15 to OUT_ROWS leaves it unchanged and sets
  ERROR.CFG. Bits above those listed read 0 and ignore writes.
* SCALE is held in every slice's softmax unit. A write goes to all four, a
  read returns slice 0's copy.
* SINK[h] is held in the softmax unit of slice h/4 alone, as word 4 + h mod 4
  of its window (local head h mod 4), so SINK[0] to SINK[3] are in
  ``u_slice_0``, SINK[4] to SINK[7] in ``u_slice_1``, SINK[8] to SINK[11] in
  ``u_slice_2`` and SINK[12] to SINK[15] in ``u_slice_3``. A write and a read
  go to that slice only. A read returns the register as last written, all 32
  bits (a NaN payload or a subnormal included), and not the copy that a pass
  in progress uses.
* Like SCALE, SINK[h] is copied for each pass as given under Pass start,
  while a read returns the new value at once. Its outcomes in the
  arithmetic are listed under Sink logit.
* rst_n sets every SINK[h] to 0xFF800000 (-inf). hresetn leaves them
  unchanged.
* Register accesses are performed in the main domain. A write is performed
  before its OKAY response; a read returns the value at one clk edge between
  the address phase and the response. An access and a stream beat that meet
  on a register in one cycle are ordered with the access first. A register
  access ends within 16 hclk cycles of its address phase, or of the release
  of the slave's synchronized reset when it is held after hresetn.
* Accesses are performed one at a time in bus order. A SCALE or SINK access
  is answered only after every slice that it addresses has answered, so two
  back-to-back writes (SCALE and then SINK[h], say) reach the slices in that
  order and in different cycles, and never meet in one cycle at a slice
  window. The pass that first uses each of them follows the rule under Pass
  start, and a pass that takes the second also takes the first. A window
  write and a pass start that meet in one cycle at a slice are ordered with
  the write first, so that pass takes the written value.

Resets
------

Each reset is asynchronous at its pin and passes a two-flop synchronizer in
its own domain and another in the other domain. Both resets must be held low
for at least 16 clk cycles and 8 hclk cycles; this covers both synchronizer
chains, the port and slice reset stages, the clock-gate latch and two edges
at every flop.

* rst_n resets the whole engine, the configuration registers included, and
  both halves of the register bridge. ``in_ready`` and ``out_valid`` are 0
  from one clk edge after the first stage asserts, at most four edges after
  rst_n falls, until one edge after the last stage has released, at most nine
  edges after rst_n rises, and register accesses end with ERROR meanwhile.
  The AHB side learns this through a synchronizer, so an access whose
  address phase comes 3 or more hclk cycles after ``in_ready`` may first be
  high is performed, and an earlier one may still end with ERROR.
* hresetn resets the AHB slave and both halves of the bridge. Configuration,
  status, the streams and any pass in progress are not affected. An access
  whose address phase is sampled at the fifth or a later hclk edge after
  hresetn rises is performed as usual.
* An access cut by either reset ends with ERROR (unless hresetn itself holds
  the slave in reset) and is never performed later. A write cut by hresetn
  may already have been performed, so the register holds its old or its new
  value, and the passes after it use the value that reads back. rst_n sets
  every register to its reset value, SINK[h] to 0xFF800000, whatever write
  it cuts.
* A pass cut by rst_n is lost; the stream restarts with a Q segment.
* An AHB access whose address phase comes in the first hclk cycles after
  hresetn rises, while the slave's synchronized reset is still active, is
  held with ``ahb_hreadyout`` low and performed once the reset has released.

From at most four hclk edges after hresetn falls until it rises,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. As on any
AHB-Lite interconnect, ``ahb_hready`` must be 1 and ``ahb_htrans`` IDLE while
hresetn is low, because the held address phase is sampled without reset.

Slice boundary
--------------

``prawn_slice`` serves four heads: slice i (``u_slice_i``) serves heads 4i
to 4i+3. Every slice port is registered on both sides. The spine drives a
separate copy of each input to each slice, so a valid that names one slice's
heads is asserted only at that slice.

=====================  ====  =================================================================
port                   dir   function
=====================  ====  =================================================================
clk                    in    main clock
rst_n                  in    reset from the spine's reset stage, synchronous
wake                   in    raised at least two cycles before a beat on bk_, bv_ or ql_
bk_valid               in    key or weight block
bk_kind[1:0]           in    0 latent FP4 (bk_data[127:0]), 1 rotary FP8, 2 weight FP8
bk_data[255:0]         in    block elements
bk_scale[7:0]          in    block scale
bk_block[4:0]          in    block index, 0 to 17 (keys) or 0 to 15 (weights)
bk_second              in    key: second token of the pair
bk_token_valid         in    key: the token exists (0 for a bubble or a slot past N)
bk_slot                in    key: query slot of the pass
bk_head[1:0]           in    weight: local head
bk_tile_last           in    key: last block of the tile
bk_pass_last           in    key: the tile is the pass's last
bv_valid               in    value beat
bv_pre                 in    look-ahead beat: only bv_next_scale is used
bv_data[127:0]         in    latent FP4 block bv_block of token bv_token
bv_scale[7:0]          in    ks(t, b)
bv_next_scale[7:0]     in    ks(t, b+1), or ks(t, 0) on a look-ahead beat
bv_block[3:0]          in    block b
bv_token[3:0]          in    slot t in the tile
bv_token_valid         in    the slot holds a token
bv_group               in    head group (always 0 at 128 lanes)
bv_tile_first          in    the tile is the pass's first
bv_tile_last           in    the tile is the pass's last
ql_valid               in    query load
ql_kind                in    0 query block, 1 pass start
ql_data[255:0]         in    32 INT8 values
ql_scale[7:0]          in    block scale
ql_head[1:0]           in    local head
ql_block[4:0]          in    block 0 to 17
ql_slot                in    query slot (also the pass's slot on a pass start)
cfg_valid              in    window access
cfg_write              in    write
cfg_addr[3:0]          in    word in the slice window
cfg_wdata[31:0]        in    write data
cfg_rvalid             out   one pulse for each access, three cycles after cfg_valid
cfg_rdata[31:0]        out   read data, with cfg_rvalid
ho_valid               out   head output
ho_data[15:0]          out   BF16 result of one W row
ho_ready               in    the spine takes ho_data
st_busy                out   work in flight in the slice
st_value_ready         out   pulse: p and alpha of the next tile are ready
st_norm_done           out   pulse: the pass's normalized latents are stored
st_nan[3:0]            out   invalid flag of each local head for the current pass
scan_en                in    scan enable
scan_in[C-1:0]         in    chain inputs, C = SLICE_CHAINS
scan_out[C-1:0]        out   chain outputs (tied low in the RTL)
=====================  ====  =================================================================

The slice window words are 0 SCALE and 4 to 7 SINK of local heads 0 to 3,
read and written alike; other words read 0 and ignore writes. Slice i holds
SINK[4i] to SINK[4i+3].

Order on the channels
~~~~~~~~~~~~~~~~~~~~~

Every channel may have idle cycles anywhere.

* ql_: the query blocks of a pass's slot arrive before the pass start of
  that slot, and no block is written to the slot of a pass still scoring.
  A pass start comes before the first key block of its pass.
* bk_: for each tile, 8 token pairs; for each pair, blocks 0 to 17; for each
  block, the first token then the second. Every tile is sent whole, with
  bk_token_valid low on empty slots. W blocks follow the last tile, once
  st_norm_done has pulsed, in row order, blocks 0 to 15 of a row.
* Empty slots are not read from the tile buffer. Their bk_ and bv_ beats
  carry zero data and scales with the token-valid bit low, and
  bv_next_scale is 0 on block 15.
* bv_: after st_value_ready has pulsed for a tile, for each head group, 16
  look-ahead beats (t = 0 to 15), then blocks 0 to 15 with slots 0 to 15 in
  each. The spine starts a tile's value sweep only after the pulse for that
  tile.
* ho_: one result for each W row, in row order. A result is taken in a
  cycle where ho_valid and ho_ready are both high at the slice's pins.
  Because ho_ready reaches the slice through its input register, the slice
  offers a result for one cycle at a time and offers it again every other
  cycle until it is taken; ho_valid is not held. The spine never has more
  than four rows outstanding, so the slice needs no more than four entries
  of output buffering.
