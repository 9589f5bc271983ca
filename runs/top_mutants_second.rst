Second mutant run of the top level
==================================

The mutant check of prawn_mla draws its mutants from the text of the RTL, and
the RTL has not changed since the first run, so both runs below draw the same
30 mutants over all modules and the same 20 in control logic. On the bench of
commit 59bd850 the check caught 20 of the 30 (out folder ``mut0``). Mutant 19,
a survivor of the first run, now fails in ``test=stream,case=special`` at
output beat 139, where pass 8 sends head 11. Of the ten survivors left, three
changed behaviour at the ports that no run looked at, and they are caught by
the tests below. The other seven are argued to change nothing at the ports.

Cause
-----

Mutant 3 holds bit 0 of the intake's count of outstanding W rows, so the
count never again reads 4 and the intake issues rows past its limit. The
output packing keeps four results for each slice, and a fifth row overwrites
one of them. No run reached the limit. A scratch copy of the bench that
watched ``rows_out`` saw at most 3 in every run, because the longest output
stall (150 cycles) was shorter than what the output register and the packing
absorb at one row per 17 input beats.

Mutant 24 sets bit 13 of the pass flags (head 13) in every cycle in which
slice 3 has finished normalizing and another slice has not. The flags of a
pass were compared only in a case's final register reads, after its last
pass, and the polls during traffic compared BUSY and Q_AHEAD alone. In the
special case the slices finished apart only in pass 3, where slice 2
normalizes 25 cycles after the others.

Mutant 29 clears bit 2 of every FP32 element that shifts through the
finalize quantizer of slice 3. That bit always lies below the guard bit, so it
decides a result only when it is the one sticky bit of a rounding tie, and
no case had such an element.

Fix
---

* Every poll of STATUS now compares bits 31:16 with the flags of the last
  pass sent, under the same rule as the other fields, so the expected value
  must have held from 16 clk cycles before the address phase until the
  response. Each case has a new file, ``status.hex``, with the flags of every
  pass from the model.
* In the backpressure runs the sink also holds ``out_ready`` low for 600 to
  1,500 cycles, about once in 4,000 cycles. That fills the output register
  and the packing, so the intake must hold the W segment at four rows. The
  scratch probe saw ``rows_out`` reach 4 in both backpressure runs.
* The special case has two more passes, built in ``model/stimulus.py``. In
  pass 13 (SCALE 1.0, 16 tokens) heads 12 to 15 have zero queries, so every
  token has p = 1, l = 16 and r = 2^-4. The reciprocal of a power of two
  needs no division, so slice 3 normalizes about 100 cycles before the
  others. Latent block 0 of those heads has the exact partial
  94 x 2^15 + 2^14 + 1 and normalizes to 94.5 + 2^-15 quantizer steps, with
  bit 2 of the FP32 significand as the only bit below the guard bit, so it
  rounds up to 95. The generator asserts both values from the model. In
  pass 14 token 5 holds a NaN rotary element and token 9 a latent scale of
  255 among random tokens, so every head is invalid. It repeats the test of
  mutant 19 for the normalized flags of every head.

The bench keeps its 12 runs. The special run grows from 208 to 240 output
beats, and all 12 runs took 10.6 s together in a scratch build.

Each test was seen to fail on its mutant twice: on a scratch copy of the RTL
outside the repository with the change made by hand, and on the check's own
mutated netlist, whose bench command was run again into a scratch folder with
the new bench and started with ``+signoff_mutant=N``. Without a mutant both
builds pass every run.

======  =====================================  =============================================================
mutant  runs that fail                         first failure on the check's netlist
======  =====================================  =============================================================
3       backpressure, passes seed 3 and        ``case passes: output beat 2 mismatch`` and
        overlap seed 5                         ``case overlap: output beat 15 mismatch``
24      stream, special                        ``STATUS 28420001 during traffic, NAN of pass 3 expected 0842``
29      stream, special                        ``case special: output beat 220 mismatch``, pass 13 head 12
                                               sends 403c for 403e
======  =====================================  =============================================================

Survivors argued equivalent
---------------------------

The check noted that survivors were not tried for differences that no output
uses, because the design is too large, so it proved none of the seven. Each
argument below was worked from the RTL. A scratch copy of the bench with
assertions on inner signals (not committed, because the bench may not reach
into the design) then ran all 12 runs, and no assertion failed.

======  ==========================================================================  ===========================
mutant  reason                                                                      probe over the 12 runs
======  ==========================================================================  ===========================
0       The reciprocal divides 2^48 by the significand d. A power of two takes the  every d from 2^23 + 1 to
        immediate path, so d has an odd factor above 1 and the remainder is never   2^24 - 1 leaves a nonzero
        zero. The sticky term is then always 1, as the mutant holds it.             remainder
12      The packer's gate is forced open. With no result arriving or pending, no    183,435 such cycles, no
        full pack and no output beat, no flop behind the gate can change, because   pop, transfer or take
        pop, transfer and taken are all 0. Extra edges cost only power.
15      The scale rows have their own clock gate, open only for a shift, a fill or  none
        reset. A row is loaded outside a fill only while reset holds the gate
        open, and every look-ahead rewrites all 16 rows before the sweep reads
        them.
16      The reciprocal finishes only after a start, starts only in IDLE or          704 dones, all in
        RECIPROCAL, and the state leaves RECIPROCAL only at the done of head 3,     RECIPROCAL
        which starts nothing. Every done therefore arrives in RECIPROCAL.
18      ``win_valid_q`` is loaded only with ``pending_q``, with the same nonzero    625 cycles, window_busy in
        mask, and the slices answer five cycles later, so ``window_busy`` holds     all
        the bank's gate open in every cycle in which ``win_valid_q`` is set.
20      The spine sends SCALE reads to slice 0 alone, so slice 2 returns read data  read data of slices 1 to 3
        only for SINK[8] to SINK[11], which read 0.                                 never nonzero
28      ``work`` reaches only ``st_busy``, which prawn_mla leaves unconnected, and  540,030 cycles with a beat,
        the slice's root gate. The mutant can close the gate only while a beat is   wake_q in all
        in the slice's input register, and ``wake_q`` is set in every such cycle,
        because the wake request covers the beat at the centre split.
======  ==========================================================================  ===========================

The check simulates the kit's clock gate, a latch on ENA and SE that is ANDed
with CLK, and not the bench's model in ``tb/models``. Both cut the edge as the
cell does, so the gate survivors (12, 15, 18 and 28) do not come from a model
that passes every edge. Their enables already cover every change of the
flops behind them.

Results
-------

Both runs are ``signoff run signoff/prawn_mla.toml -j 3 --only
lock,design,bench,mutants``, before on commit 59bd850 (``mut0``, 878 s) and
after on commit 4a61845 (``mut1``, 813 s). The slice's run is the same command
on ``signoff/prawn_slice.toml`` after the change (``slice_mut1``).

======================================  ======================  ======================
check                                   before                  after
======================================  ======================  ======================
bench, prawn_mla                        16 of 16 items          16 of 16 items
mutants over all modules (bar 26)       20 of 30 (66.7%)        23 of 30 (76.7%)
mutants in control logic (bar 14)       20 of 20                20 of 20
mutants of prawn_slice                  30 of 30, 17 of 20 (a)  30 of 30, 17 of 20 (b)
======================================  ======================  ======================

(a) from the record of the slice's mutant survivors, on an earlier bench.

(b) 720 s, with the same three survivors in control logic (90, 91 and 105).

The after run printed::

  OPEN  mutants      1 of 2 items passed, 813 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
          note: survivors were not tried for differences that no output uses: the design is too large

and lists survivors 0, 12, 15, 16, 18, 20 and 28. Seven mutants count as
caught because the bench hung, six of them in control logic.

Spine unit bench
----------------

``tools/prawn_spine_units.sh`` runs the spine with slice models. The models
expected a key block in every cycle of a tile and one value sweep a tile with
``bv_group`` at 0, and the bench failed a rate above 18 cycles a token. At
64 lanes HEAD_GROUPS is 2, so a block is followed by a free cycle, each tile
has a sweep for each head group, and a token takes 36 cycles. The models now
take the block spacing, the gap between tiles and the number of sweeps from
HEAD_GROUPS, and the bench limits the rate to 18 x HEAD_GROUPS cycles a
token. The selects on hierarchical names that the simulator warned about
("a select may not stand here") now go through local variables.

==========================  ==============  ==============================  ===============================
run, seeds 1 and 2          before          after                           scratch copy, LANES = 128
==========================  ==============  ==============================  ===============================
throughput                  387,310 errors  pass, 36.000 cycles a token,    pass, 18.000 cycles a token,
                                            no key gap, sweeps of 578       no key gap, sweeps of 297
                                            cycles, value wait 7 to 9       cycles, value wait 7 to 44
sequence                    28,710 errors   pass                            pass
gaps                        44,670 errors   pass                            pass
==========================  ==============  ==============================  ===============================

The figures at both sizes match the measured table of the tile-buffer
schedule. The quantizer bench of the same script passes, with 6,361 and 6,356
checks. Two scratch copies of the RTL made the bench fail in every run: with
the key stream's phase held at 0, so that 64 lanes send a block every cycle
("key block 1 of the tile 1 cycles after the one before, expected 2"), and
with the value stream's group held at 0 (``bv_group`` 0 where 1 was due).

Open
----

* Seven survivors are argued equivalent, so this draw allows at most 23 of 30
  and the bar of 26 cannot be met by tests. The arguments rest on reading the
  RTL and on the probes above, and no proof was run. The check stays open.
* The test of mutant 24 needs slice 3 to finish normalizing before another
  slice. Pass 3 gives 25 cycles of that and pass 13 about 100. A change of
  the reciprocal's latency for powers of two could hide it.
* The long stalls are drawn at random. Seeds 3 and 5 reach the row limit in
  both backpressure runs, and another seed need not.
* Not run after the change: coverage, gate-level simulation, and CI as a
  whole.
