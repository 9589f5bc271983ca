Third mutant run of the top level
=================================

Since the second mutant run the RTL has changed in one file, the spine's
query quantizer, whose per-element flags became packed vectors. The mutant
check draws from the text of each expression, so its draw has moved. On the bench of
commit 602a3ba the check catches 22 of the 30 mutants over all modules and 20
of the 20 in control logic (out folder ``mut_before``, 848 s), the figures of
the sign-off run top_whole_4. Eight mutants survive:

======  =====================================================================================
mutant  change, as the check printed it
======  =====================================================================================
0       prawn_recip.sv:91, ``(remainder != 25'd0) || quotient[1]`` stuck at 1 in
        ``round_up``, in u_slice_3
11      prawn_output_packer.sv:205, ``row[3:0] != 4'd0`` stuck at 1 in the packer's
        ``gate_en``
14      prawn_read_scheduler.sv:418, ``scale_fill`` stuck at 1 in
        ``scale_fill && (v0_token == t[3:0])``, the load of ``scale_row``
15      prawn_finalize.sv:42, ``state == RECIPROCAL`` stuck at 1 in the reciprocal's
        start, in u_slice_0
17      prawn_regs.sv:64, ``|win_valid_q`` stuck at 0 in the register bank's ``gate_en``
19      prawn_slice_regs.sv:30, ``cfg_rdata[5]`` of u_slice_2 stuck at 0
27      prawn_quantizer.sv:132, bit 6 of ``b_block_max`` inverted where it loads
        ``c_emax``
28      prawn_slice.sv:383, ``r_bk_valid || r_bv_valid`` inverted in ``work``, in
        u_slice_2
======  =====================================================================================

Mutant 27 is new in this draw. The other seven are the survivors of the second
run under new numbers (0, 12, 15, 16, 18, 20 and 28 there).

Every output was examined in every cycle, valid or not: ``in_ready``,
``out_valid``, ``out_data`` and ``out_last``, ``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hrdata`` (whatever the transfer) and ``scan_out``, which the RTL ties to
zero. By the arguments and the probe below, only mutant 27 changes any of
them.

New tests
---------

Query blocks one exponent bit short of 255
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``c_emax`` is read only by the compare with 255 that marks a block holding an
infinity or NaN. With bit 6 inverted, a block whose largest exponent is 191
(2^64 to 2^65) is taken as invalid, and a block that holds an infinity is
not. Passes 6 and 7 of the special case reach 0xE5, and no case held a block
at 0xBF in a head that stays valid.

The registers run now ends with a reset and the small case again, with one
query element changed in eight heads. Each element has a BF16 exponent of 255
with one bit cleared, so every bit of the compare is tested. The lanes were
chosen where the model keeps every score of the head finite:

====  =====  ====  ====  ======  ========
head  block  beat  lane  value   exponent
====  =====  ====  ====  ======  ========
0     3      6     3     0x7F00  0xFE
2     0      72    7     0xFE80  0xFD
4     13     170   14    0x7D80  0xFB
6     0      217   5     0xFB80  0xF7
8     5      298   12    0x7780  0xEF
10    10     381   3     0xEF80  0xDF
12    15     462   10    0x5F80  0xBF
14    2      509   1     0xBF80  0x7F
====  =====  ====  ====  ======  ========

The bench cannot predict the changed heads' results, so their output beats
(beat h is head h at OUT_ROWS 1) must hold no NaN and no unknown lane. The
other eight beats are compared with the committed results, and the final
register reads of the case (STATUS 0, ERROR 0) apply unchanged. Two new model
tests run the same table through the reference model: every changed head gives
numbers, STATUS and ERROR read 0, and only the changed heads differ from the
committed results. The check fails when head 0's element moves to lane 0,
where its score overflows. Both tests must change with the bench's table.

SINK of every head behind reads that return data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers run already wrote SINK[0] to SINK[15] and read them back as 0,
but each SINK read followed another SINK read or write, whose data is also 0.
A SINK read that kept the bank's previous read data passed. For each head the
run now sends six pipelined transfers: a SCALE write, a SCALE read, a SINK
read, a SINK write, an ID read and a SINK read. The SCALE read must return
the value written and both SINK reads 0. This reaches SINK in all four slices
directly behind reads with data, and behind a SCALE write, which makes the
softmax of every slice load SCALE into its window data.

Seen to fail
~~~~~~~~~~~~

Each test was run on a scratch copy of the RTL outside the repository with a
fault made by hand, and the query test also on the check's mutated netlist,
built again with the new bench into a scratch folder and started with
``+signoff_mutant=27``. Both builds pass every new check with no fault.

============================================  ==========================================================
fault                                         first failure
============================================  ==========================================================
mutant 27, check's netlist                    ``case small: output beat 12 has 16 lanes NaN or unknown,
                                              numbers were expected``, then STATUS reads 10000000
                                              and ERROR 00000004
``c_emax`` loaded with bit 6 inverted,        the same three lines
scratch RTL
the bank takes a window answer only from      ``SINK[4] sequence: SCALE ffff0044, SINK ffff0044, ID
slice 0 (``win_rvalid[0]``), scratch RTL      504d4c41, SINK after a write 504d4c41; expected
                                              ffff0044, 0, 504d4c41, 0``, for SINK[4] to SINK[11]
mutant 19, check's netlist                    none, the registers run passes
============================================  ==========================================================

The bench of commit 602a3ba passes the registers run on the copy that takes
answers only from slice 0. The registers run grows from 12,001 to 22,290 clk
cycles (0.58 s of the bench's 13.6 s in the after run below).

Survivors that no output shows
------------------------------

The check noted that survivors were not tried for differences that no output
uses, because the design is too large. It built its proof model (Yosys, 211 s
before and 250 s after), and the proof of each mutant left an empty log and no
verdict, so the check proved none of the seven equivalent. The arguments below
were worked from the RTL, as in the second run.

A scratch copy of the bench (not committed, since it prints signatures and
judges nothing) folded every output listed above into a signature at every clk
and hclk edge. It ran all 12 runs on the check's mutated netlist with no
mutant and with each survivor. For 0, 11, 14, 15, 17, 19 and 28 the signature
matched the unmutated run in all 12 runs. For 27 it differed in the registers
run (caught) and in the special run, where a beat of 0x7FC0 leaves 100 cycles
earlier (clk cycle 77,318 against 77,418) with the same values in the same
order.

======  ================================================================================
mutant  reason
======  ================================================================================
0       The divider runs only for an l with a nonzero fraction. Zero, an exponent of
        255 and powers of two take the immediate path. After 24 steps the remainder
        is 2^48 mod d with d = 2^23 + f and 0 < f < 2^23. Such a d has an odd factor
        above 1 and cannot divide 2^48, so the remainder is never zero, and the sticky
        term is 1 in both versions whenever a result is taken.
11      The gate is forced open. It was closed only with no result arriving, every
        FIFO empty, row[3:0] at 0, the pack empty and no beat held. Then pop,
        transfer and taken are 0, and no flop behind the gate (FIFO pointers and
        counts, head, row, pack, out_data, out_last, out_valid_q) has a new value.
14      The scale rows have their own gate, open for reset, a shift or a fill, and a
        shift takes priority over the load. The mutant loads a row only while reset
        holds the gate open. Each head group's value sweeps begin with a look-ahead
        that writes all 16 rows, empty slots included, before the first read.
15      The reciprocal signals done only after a start, immediate or after 24
        division steps, and it starts only from IDLE or at a done of heads 0 to 2. The finalize state leaves RECIPROCAL only at the done of head 3, which
        starts nothing, so every done arrives in RECIPROCAL, where both versions
        agree.
17      ``win_valid_q`` is loaded at the same edge as ``pending_q``, with the same
        nonzero mask, and no new access is accepted while ``pending_q`` is nonzero.
        In the one cycle in which ``win_valid_q`` is set, ``window_busy`` holds the
        gate open, so the term adds nothing to the enable.
19      The slice loads its read data from the softmax window only for a read of
        SCALE or of a SINK word, and loads 0 otherwise. The softmax returns SCALE only
        after an access to SCALE and 0 after any other word. SCALE reads go to slice 0
        alone and SCALE writes to all four slices, so slice 2 sees SCALE only in
        writes, and its SINK reads (SINK[8] to SINK[11]) return 0. Its
        ``cfg_rdata`` is 0 in every cycle, as the mutant holds bit 5. The new SINK
        sequence reads those words behind SCALE writes and reads and still passes.
28      ``work`` then reads 1 whenever no key or value beat is in the slice's input
        register. It reaches only the slice's ``st_busy`` pin, which prawn_mla leaves
        unconnected, and the root gate's enable. The gate can close where it was open
        only in a cycle with such a beat, and ``wake_q`` is set in each of those,
        since the wake request covers the beat at the centre split and the wake
        reaches the slice two edges later, as the beat does. The extra edges while
        the slice is idle load the input registers with the port's held values.
        ``ho_ready_q`` can rise earlier after reset, and it is high before any
        result in both versions.
======  ================================================================================

The gate survivors (11, 14, 17 and 28) hold in the check's own simulation,
which uses the kit's clock gate (a latch on ENA and SE, ANDed with CLK).

Results
-------

Both runs are ``signoff run signoff/prawn_mla.toml -j 3 --only
lock,design,bench,coverage,mutants``, before on commit 602a3ba
(``mut_before``) and after on commit 33c1696 (``mut_after``).

======================================  ======================  ======================
check                                   before                  after
======================================  ======================  ======================
bench, prawn_mla                        16 of 16 items, 123 s   16 of 16 items, 198 s
coverage                                3 of 3 items            3 of 3 items
mutants over all modules (bar 26)       22 of 30 (73.3%)        23 of 30 (76.7%)
mutants in control logic (bar 14)       20 of 20                20 of 20
check time                              848 s                   866 s
======================================  ======================  ======================

The bench item took longer in the after run while the machine carried other
jobs. Its 12 runs took 13.6 s of simulation together.

The same command on ``signoff/prawn_slice.toml`` (``slice_after``, 784 s for
its mutants), whose bench is this one, passes bench (15 of 15 items),
coverage and mutants (30 of 30, and 17 of 20 in control logic with the same
survivors 90, 91 and 105). The four-state reset check
(``scripts/xcheck_reset.sh``) also passes with the changed bench.

The top's after run printed the lines below, listed survivors 0, 11, 14, 15, 17,
19 and 28, and marked mutant 27 caught in ``test=registers``::

  OPEN  mutants      1 of 2 items passed, 866 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
          note: survivors were not tried for differences that no output uses: the design is too large

Open
----

* Seven survivors are argued to change no output, so this draw allows at most
  23 of 30 and the bar of 26 cannot be met by tests. The check proved none of
  them equivalent on a design this size, and the pending row says so. The
  arguments rest on the RTL and on the probe above, not on a proof.
* The query test depends on the small case's data. If the case is generated
  again with other data, a chosen lane can overflow and the head turns NaN
  legitimately, and the model tests then fail first.
* Not run after the change: gate-level simulation and CI as a whole.
