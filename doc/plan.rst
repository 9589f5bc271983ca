PRAWN-MLA plan
==============

PRAWN-MLA is the decode-attention engine of one 16-head group. The KV cache
keeps one compressed latent per token, 512 FP4 elements with an E8M0 scale
per 32 and a 64-element rotary key in block-scaled FP8, 2,704 bits in all.
The engine scores every cached token against the absorbed queries of 16
heads, keeps an online softmax, accumulates the weighted latents, normalizes
them and multiplies them by streamed up-projection weights. It is built in
ASAP7 for 1.11 GHz (901 ps) at SS, 0.63 V, 100 C. The ports, registers and
arithmetic are specified in the interface document; this plan gives the
structure, the schedule, the floorplan and the clocking that follow from
them.

Levels
------

===========  ===============  ============================================  ============================
level        module           instances                                     sign-off configuration
===========  ===============  ============================================  ============================
partition    ``prawn_slice``  ``u_slice_0`` SW, ``u_slice_1`` SE,           ``signoff/prawn_slice.toml``
                              ``u_slice_2`` NW, ``u_slice_3`` NE
top          ``prawn_mla``    spine logic flat, four slices as macros       ``signoff/prawn_mla.toml``
===========  ===============  ============================================  ============================

Slice i serves heads 4i to 4i+3. One hardened slice serves all four
placements. The clocks are ``clk`` (901 ps) and ``hclk`` (1,250 ps,
asynchronous), the modes ``func`` and ``shift``, the resets ``rst_n`` and
``hresetn``.

Units
-----

=====  ================  ================================================================
level  unit              function
=====  ================  ================================================================
spine  intake            segment order, pass bookkeeping, pass-start capture, backpressure
spine  quantizer         BF16 to block INT8, one block per two beats, onto ``ql_``
spine  tile buffer       TB0 to TB10, 64 token slots in four tiles of 16
spine  read scheduler    key and value block streams, the tile's latent scales
spine  broadcast         registered fan-out of ``bk_``, ``bv_``, ``ql_`` and ``cfg_`` to the slices
spine  output packing    ``ho_`` of the slices into 16-BF16 beats in head order
spine  control           AHB-Lite slave, register bridge, register bank, resets
slice  ingress           input registers behind the pins
slice  query store       QS0 to QS3: slots A and B, normalized latents
slice  score array       LANES lanes, FP32 scores, weight mode for up-projection
slice  softmax           m, l, exp2, p and alpha by tile, window registers
slice  value array       LANES lanes with a one-cycle partial loop
slice  merge             FP32 rescale-add into AB0 to AB7
slice  finalize          1/l, normalization, block INT8 into the query store
slice  slice registers   window decode and read data
=====  ================  ================================================================

Throughput
----------

``LANES`` (64 to 128) sets HPC = LANES / 32 heads scored per cycle. Every
cycle the score array takes one 32-element key block and the query blocks of
HPC heads. A token has 18 blocks, and each slice serves four heads, so a
token costs 18 x 4 / HPC cycles: 18 at 128 lanes and 36 at 64. All four
slices see the same key block, so this is the rate for all 16 heads.

Tokens are scored in pairs, block-interleaved (block b of the first token,
then of the second). One query-store read therefore serves two cycles, and
the free cycles of the query store take the next pass's queries and the
normalized latents. The interleave also gives each running FP32 score two
cycles between its additions.

A tile of 16 tokens takes 288 score cycles at 128 lanes. Its value sweep
takes 16 look-ahead cycles and 256 accumulate cycles, 272 in all, so the
score array sets the rate. The softmax of tile i and the value sweep of tile
i overlap the scoring of tile i+1. The tile buffer holds four tiles: one
being written, one scored, one swept and one spare that absorbs the softmax
latency. The cycle schedule that shows the score array never waits and the
intake keeps up at one token per 18 cycles is in the schedule document.

Memories
--------

=========  ====================  =====  =====  ===============================================
name       macro                 count  level  duty per 288-cycle tile at 128 lanes
=========  ====================  =====  =====  ===============================================
TB0-TB7    fakeram7_64x256       8      top    16 writes, 16 key reads, 32 value reads
TB8-TB9    fakeram7_64x256       2      top    16 writes, 16 key reads
TB10       fakeram7_64x256       1      top    16 writes, 16 key reads, 16 look-ahead reads
QS0-QS3    fakeram7_64x256       4      slice  one read per two cycles while scoring
AB0-AB7    fakeregfile_128x64    8      slice  four words read and four written a cycle
=========  ====================  =====  =====  ===============================================

The engine holds 59 macros: 11 at the top and 12 in each slice. Each sits
behind a wrapper (``prawn_sram_64x256``, ``prawn_regfile_128x64``) with the
project's own behavioural model, because the kit ships none with the right
ports.

Latent beat k of token slot t is stored in TB((k + t) mod 8). A value sweep
over the 16 tokens of one block then visits every latent SRAM twice instead
of one SRAM sixteen times. Tile-buffer priority is key reads, value reads,
then intake writes, which wait in a one-beat skid.

Value alignment
---------------

Each lane adds one scale-aligned product per cycle into its running partial,
a one-cycle loop. The alignment exponent of a head and block is the largest
sum of the token's block scale and the exponent of its softmax weight p. It
is found one block ahead, from the scales that the spine sends with each
value beat, and for block 0 in a 16-cycle look-ahead sweep at the start of
each tile. This keeps a token with p near 1 from being shifted out by a
token with negligible p and a larger scale.

Broadcast latency
-----------------

A tile-buffer read at cycle 0 reaches the spine's read register at 1, the
centre split at 2, the stage beside each slice at 3 and the slice's input
register at 4, one cycle inside the limit of five. Every slice port is
registered on both sides, so every boundary path is one flop-to-flop cycle
across the channel. The budgets that follow for all four placements are
derived in the budgets document.

Clocks, resets and test
-----------------------

``clk`` enters at the south edge and feeds the spine and the four slice
clock pins. ``hclk`` feeds only the AHB slave and its half of the register
bridge, which crosses with a request and acknowledge toggle pair through
two-flop synchronizers. All flops reset synchronously. Each raw reset passes
a two-flop synchronizer in its own domain and another in the other domain.
The stream ports and the AHB side's view of the main domain close from the
first synchronized stage and open only after every stage, including the
slices' own reset flops, has released. The reset lengths and the behaviour of
a reset of one domain alone are derived in the clocking document.

Each slice has a root clock gate at its clock pin, open only while the slice
has work. Only its reset and window receivers, its wake logic and the
softmax unit's window registers run on the free-running branch. The spine
raises a slice's ``wake`` at least two cycles before the first beat that it
sends there. The spine gates its intake, quantizer, broadcast and output
packing, and the tile-buffer SRAMs have ``ce`` low while idle. Every clock
gate is forced open by its domain's reset.

Mode ``shift`` holds ``scan_en`` at 1 and runs both clocks at 10 ns. Scan is
full, with chains of at most 500 flops, each in one clock domain and never
ending on a synchronizer's first stage. The slice plans chains of at most
450 flops so that the late change's flops can join them. Every chain has its
own ``scan_in`` and ``scan_out`` pin at the top.

Floorplan and power
-------------------

The slice is a 2:3 rectangle, long edge vertical and facing the spine, with
every pin on that edge, sized at 62% starting utilization. QS0 to QS3 stand
in a column on the west edge (in R0) with their pins facing the score array.
AB0 to AB7 stand in a row on the inner edge, with the merge between them and
the softmax unit's fence, which lies directly below the bank row and is
sized for 60% density so that the late change finds room. The score and
value arrays fill the outer half. The broadcast, query and clock pins sit on
the outer half of the pin edge beside those arrays, and the window, output,
status, reset and scan pins on the inner half beside the bank row, clear of
the fence (design review C8). The strip between the fence and the pin edge
holds no cells (C9). SRAMs are never turned by 90 degrees, because their M4 pins
would then cross the layer's direction.

At the top the spine is a vertical strip between two columns of slices, SW
R0, SE MY, NW MX and NE R180, so every slice's pin edge faces the spine and
its inner end faces the centre. The channel between the north and south
slices of a side is at most 12 um. The tile buffer stands in two SRAM
columns at the spine's centre, with the broadcast stages beside them. The
intake, quantizer, output packing and registers lie at the south end beside
the pins.

Slice signals and supplies use M1 to M6, top signals M1 to M7, and M8 and M9
carry only supplies. The 3% static drop is shared as 1.3% in the slice and
1.7% at the top. For the IR analysis each 64x256 SRAM counts 4 mW and each
128x64 register file 3 mW, which gives the bank row about 10.7 W/mm2, so the
slice's straps are denser over it. The top floorplan and its derived sizes
are in the floorplan document.

Late change
-----------

The slice window reserves one sink-logit word per head, which reads zero and
ignores writes. The window's registered strobe, address and data reach the
softmax unit, which decodes them itself and holds the pass's start values of
m and l. The merge's first-tile flag keeps the accumulators independent of
those start values. A later sink logit then changes only the softmax unit.

RTL freeze
----------

The RTL is frozen at commit 538a02c, whose files under ``rtl/`` are those of
commit 59bd850, the RTL of the first routes and the first whole sign-off
runs. From there on a change under ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test, given in its commit message,
and the landing checks run the coverage check at both levels. The second
timing round of the slice (pipelined score tree and FP32 units) is held
back on branch wt-rtl until a floorplan routes it; its reason is the slice's
setup miss in sign-off.

One change has been made since, with its reason in its commit: the
quantizer's one-bit flags per element are packed vectors (commit 818bbd2),
since sign-off's register comparison of the top failed on the one-bit
unpacked arrays; the function is unchanged. The timing round without its
score array changes was tried on the landed floorplan and stopped in the
global route (``runs/slice_rtl_timing_second.rst``), so it stays out.

A fourth round (``runs/slice_rtl_timing_fourth.rst``) restructured the FP32
adder and multiplier within their latencies, each proved equivalent to its
frozen form, and took in the softmax and merge changes of the third round.
It placed the slice at -115.3 ps against -239.0 ps, but detailed routing
then left 3,279 violations against 2,156, and the slice already meets setup
at sign-off on the frozen RTL, so the round is held back on branch rtl6.
Since commit 2cb80e9 the slice's placement repairs setup on its estimates
before and after legalization, and the frozen RTL places at +20.7 ps
(``runs/slice_place_repair.rst``).
