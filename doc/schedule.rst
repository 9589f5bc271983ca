Tile-buffer schedule
====================

The tile buffer holds four 16-token tiles in eleven single-port 64x256 SRAMs
(TB0 to TB10). A token occupies one address, its slot t (0 to 63), in every
SRAM. Slot t belongs to tile t / 16, and the tiles are used as a ring in the
order the intake fills them. Three streams share the SRAMs: the intake writes
tokens, the key stream reads them for the score array, and the value stream
reads them again once the slices have the tile's softmax weights.

The score array handles HPC = LANES / 32 heads a cycle, so it scores the four
heads of a slice in HEAD_GROUPS = 4 / HPC turns on each key block. At
LANES = 128 there is one head group, a token takes 18 cycles and a tile
288. At LANES = 64 there are two, a token takes 36 cycles and a tile 576.
The schedule below holds for both. In steady state the score array never
waits, while the intake takes one token every 18 cycles at 128 lanes and
every 36 at 64.

Layout
------

The latent beats are skewed by slot, so that a value sweep over the 16 slots
of one block visits every latent SRAM twice instead of one SRAM sixteen times.

=======  =============================================  ==================
beat k   content                                        SRAM
=======  =============================================  ==================
0 to 7   latent blocks 2k (bits 127:0) and 2k+1         TB((k + t) mod 8)
8        rotary block 16                                TB8
9        rotary block 17                                TB9
10       18 block scales                                TB10
=======  =============================================  ==================

Ports and priority
------------------

Each SRAM serves one access a cycle. Key reads come first, value reads
second, and intake writes last. A write that cannot go waits in the intake's
write register, a one-beat skid, and the intake stops taking beats from its
queue until the write has gone. A write is also held in any cycle where the
value stream wants the same SRAM, even when that value read is itself
blocked by a key read. Every SRAM has ce low in a cycle without an access,
and reads of empty slots are skipped (their data and scales are sent as
zero, with the token-valid flag low).

A tile becomes readable when the write of its last beat has gone, either its
sixteenth token or the end of the T segment. The tile is free again once the
value stream has issued the last read of its last head group.

Key stream
----------

For each tile the key stream sends 8 token pairs (t0 = 2p, t1 = 2p + 1 in the
tile). For each pair it sends blocks 0 to 17, t0 then t1, one block every
HEAD_GROUPS cycles, so a pair takes 36 cycles and a tile 288 at 128 lanes,
and 72 and 576 at 64 lanes. At 64 lanes every block is sent once and is
followed by a cycle with no key read and nothing on ``bk_``, in which the
slice scores the block for its second head group. A latent beat carries two
blocks and is read once for each of them, so that every block leaves its own
SRAM read. TB10 is read once a token, at block 0, for all 18 scales, which
the read register holds for the token's 18 blocks.

===========  ===========  =====  =====  ===================  ====
cycle, 128   cycle, 64    block  token  SRAM read            TB10
===========  ===========  =====  =====  ===================  ====
0            0            0      t0     TB(t0 mod 8)         t0
1            2            0      t1     TB(t1 mod 8)         t1
2            4            1      t0     TB(t0 mod 8)
3            6            1      t1     TB(t1 mod 8)
4k           8k           2k     t0     TB((k + t0) mod 8)
4k + 1       8k + 2       2k     t1     TB((k + t1) mod 8)
4k + 2       8k + 4       2k+1   t0     TB((k + t0) mod 8)
4k + 3       8k + 6       2k+1   t1     TB((k + t1) mod 8)
32           64           16     t0     TB8
33           66           16     t1     TB8
34           68           17     t0     TB9
35           70           17     t1     TB9
===========  ===========  =====  =====  ===================  ====

The cycles are counted from the start of the pair. The rows for k = 1 to 7
follow the pattern of k = 0, and at 64 lanes the odd cycles have no key
read. The key stream has the highest priority and reads only closed tiles,
so it never stalls inside a tile. It starts the next tile in the cycle after the last block of the
current one whenever that tile is closed. The first tile of a pass also
waits until the pass start has left the quantizer, so that ``ql_`` carries
the pass start ahead of the pass's first key block at every slice.

Every tile is sent whole. Slots past N, including the partner of an odd last
token, go out with ``bk_token_valid`` low. A T segment with fewer than
11 beats gives one tile with every slot empty.

Broadcast pipeline
~~~~~~~~~~~~~~~~~~

The SRAM takes the address at edge 0. The spine's read register takes the
data at edge 1, the centre split (one copy for the south pair of slices and
one for the north pair) at edge 2, the stage beside each slice at edge 3 and
the slice's input register at edge 4. Every key and value block takes this
path from its own SRAM read, so each block reaches every slice exactly four
edges after the read, one cycle inside the limit of five. The block scales
are the exception, since they are read once a token (key stream) or once a
sweep (value stream) and held.

Value stream
------------

The value stream starts a tile after every slice has pulsed
``st_value_ready`` for it, and then sends one sweep for each head group,
``bv_group`` = 0 first. A sweep sends 16 look-ahead beats (slots 0 to 15),
each reading TB10 at the slot, and then 16 blocks of 16 slots. Block b of
slot t reads TB((b / 2 + t) mod 8). The look-ahead beats fill a register
array with the tile's 256 latent scales (2,048 flops), from which
``bv_scale`` = ks(t, b) and ``bv_next_scale`` = ks(t, b + 1) are taken during
the sweep, so TB10 is read only in the look-ahead beats. The array shifts by
one block after each block of the sweep. On block 15, ``bv_next_scale`` is 0.
The shifts leave the array empty at the end of a sweep, so at 64 lanes the
second sweep reads TB10 again in its own look-ahead beats instead of keeping
a second copy of the scales.

Without conflicts a sweep takes 272 cycles, so a tile's sweeps take 272 of
the 288 cycles of a tile period at 128 lanes and 544 of 576 at 64 lanes. A
sweep loses a cycle whenever its SRAM is being read by the key stream. At
128 lanes the key stream reads a latent SRAM in 32 of every 36 cycles,
alternating between the SRAMs of the pair's two tokens, while the value
stream's target moves by one SRAM every cycle, so the two meet in about one
cycle in eight. How often they meet depends on
the phase of the sweep against the key stream, and a single sweep can take
more than 288 cycles. A sweep that ends late starts the next one late,
which moves it to a phase with fewer conflicts, so the value stream keeps
pace with the key stream and trails ``st_value_ready`` by a bounded number
of cycles (measured below).

At 64 lanes the key stream reads a latent SRAM in 32 of every 72 cycles, all
of them even, and the two streams meet in about one cycle in eighteen. The
conflicts of a tile's two sweeps therefore come close to the 32 spare cycles
of the tile period, and the same phase shift keeps the value stream at the
key stream's rate.

SRAM duty
---------

Accesses per SRAM in one tile period (288 cycles at 128 lanes, 576 at
64 lanes), with all 16 slots full:

=========  =====  ======  =========  ===========  =====  ====
SRAM       lanes  writes  key reads  value reads  total  duty
=========  =====  ======  =========  ===========  =====  ====
TB0 - TB7  128    16      32         32           80     28 %
TB0 - TB7  64     16      32         64           112    19 %
TB8, TB9   128    16      16         0            32     11 %
TB8, TB9   64     16      16         0            32     6 %
TB10       128    16      16         16           48     17 %
TB10       64     16      16         32           64     11 %
=========  =====  ======  =========  ===========  =====  ====

The skew spreads the latent writes, key reads and value reads evenly over
TB0 to TB7. At 64 lanes every latent beat is read by two value sweeps.

Steady state
------------

Let the tile period be P (288 cycles at 128 lanes, 576 at 64) and let key
tile j start at cycle P j. Tile j + 4 reuses the addresses of tile j, and
must be closed by cycle P (j + 4). The intake takes at most one beat a
cycle, so a tile needs at least 176 cycles of writes, and its first write
must go by cycle P (j + 4) - 176. Tile j is freed when its last sweep ends,
at P j + P + L + W + V, where L is the slices' latency from the last key
block to ``st_value_ready``, W the time from that pulse to the first beat at
the slices and V the length of the tile's sweeps. The score array therefore
never waits when L + W + V is at most 3 P - 176 cycles and the value stream
keeps pace.

=====================================  ==========  ==========
bound                                  128 lanes   64 lanes
=====================================  ==========  ==========
L + W + V, at most                     688         1,552
V, longest measured                    297         578
W, longest measured                    44          9
L, at most                             347         965
=====================================  ==========  ==========

The intake then sustains one token per P / 16 cycles (18 at 128 lanes, 36 at
64): it runs ahead at up to one token per 11 cycles until all four tiles are
in use, and afterwards takes each tile as the value stream frees one, once
every P cycles.

Measured
--------

The spine bench (``prawn_spine_tb``, test ``throughput``, seeds 1 and 2) runs
the top with slice models that pulse ``st_value_ready`` 40 cycles after a
tile's last key block. One pass of 1,040 tokens is sent with the source
always valid and ``out_ready`` high. The 64-lane column comes from the same
test with LANES = 64, where the slice model takes a key block every other
cycle and two sweeps a tile.

===============================================  =========  ========
figure                                           128 lanes  64 lanes
===============================================  =========  ========
cycles per token, token 256 to token 1,024       18.000     36.000
idle key cycles between tiles 2 to 62            0          0
longest value sweeps of a tile, cycles           297        578
``st_value_ready`` to the first value beat       7 to 44    7 to 9
===============================================  =========  ========

The bench also checks that key blocks keep their spacing inside every tile,
and that every key and value block at a slice's input register left its
SRAM read exactly four edges earlier with the data of that read. These
figures rest on the SRAM's behavioural model and the slice models, not on
the slice RTL. The top-level testbench's ``workload`` run, which has the
slice RTL, gives 18.00 cycles a token at 128 lanes and 36.00 at 64.
