Mutant run of the top level
===========================

The mutant check of prawn_mla builds prawn_tb on the flattened RTL as Yosys
reads it and writes it back, and first runs every bench run with no mutant
applied. Until this change that first step failed, so the check never reached
its draw. It now runs to the end and leaves 11 survivors in the draw over all
modules.

Cause
-----

The workload run failed at the first output beat, with only the lowest lane
of each beat right and lanes 1 to 15 zero:

.. code-block:: text

   BENCH FAIL at 37391.950 ns: case workload: output beat 0 mismatch
     expected last 0 data 3fa2bf283ce13f9b3da2be06bfc2bfa8bdebbef8bed3bd9fbf55bf143f943fbf
     received last 0 data 0000000000000000000000000000000000000000000000000000000000003fbf

Verilator's build of the written-back netlist gave one range warning, on the
only select of the design at a negated offset:

.. code-block:: text

   %Warning-SELRANGE: mutated.v:53550:27: Extracting 256 bits from only 16 bit number
   53550 |   assign _35044_ = _76057_[$signed(_35035_) +: 256];

   assign _35035_ = - { _14726_[3:0], 4'h0 };

It comes from the output packer, which wrote each row's result into its lane
of the beat with a variable part-select on the left
(``pack_data[{row[3:0], 4'b0} +: 16] <= result``). Yosys turns that write into
a shift of the 16-bit result by minus sixteen times the row, written as a
256-bit part-select that starts at a negative offset. Bits of such a select
outside the vector read as X, so the result lands in lane ``row``. Verilator
ignores the negative offset and always places the result in lane 0, so the
mask then keeps zeros in every other lane. A small probe with offsets 0,
-16 and -32 showed it: Icarus placed 3fbf in lanes 0, 1 and 2, Verilator in
lane 0 each time. The written-back construct is legal and correctly written,
so the fault lies in how the check's simulator reads it, not in the design.

The construct was found by swapping single modules of a hierarchical Yosys
write-back of prawn_mla (read with the check's own read_slang options and
``--keep-hierarchy``) into the bench, against the RTL of everything else:

=====================================================  ==============  ==============
modules taken from the write-back                      workload        stream passes
=====================================================  ==============  ==============
none                                                   pass            pass
output packer alone                                    fail, beat 0    fail, beat 0
every other spine module, with its clock gates,        pass            pass
synchronizers, tile memories and slice ports
=====================================================  ==============  ==============

The other variable part-selects of the spine (the intake's block scale, the
scheduler's key scale and the register bank's slice read data) are reads, and
Yosys writes them back at offsets that are never negative.

Fix
---

The packer now writes each of the 16 lanes at a fixed offset, enabled when the
row's low four bits match that lane. The behaviour at the ports is unchanged.
Yosys writes it back as 16 plain 2-to-1 selects on the lane slices, and the
check's flattened write-back of the whole top now holds no select at a signed
offset.

Results
-------

The figures after the fix come from ``signoff run signoff/prawn_mla.toml -j 3
--only lock,design,bench,mutants`` on commit 68ae4c2, and from the same command
with ``--only lock,design,bench`` on prawn_mla and prawn_slice. Those before
it come from the same mutant run on the RTL of commit f8c2cc1.

=======================================  ===============================  ==========================
check                                    before                           after
=======================================  ===============================  ==========================
bench, prawn_mla                         16 of 16 items                   16 of 16 items
bench, prawn_slice                       not run                          15 of 15 items
bench on the written-back RTL            workload fails at beat 0         12 of 12 runs pass, twice
mutants over all modules                 not drawn                        19 of 30 caught (63.3%)
mutants in control logic                 not drawn                        20 of 20 caught (100%)
=======================================  ===============================  ==========================

The bar over all modules is 85% (26 of 30), so the check stays open. Six of the
control mutants and one of the others count as caught because the bench hung.
The check noted that survivors were not tried for differences that no output
uses, because the design is too large, and none was proved equivalent. The
check took 811 s.

Survivors
---------

The survivors, as the check printed them, with the answer that the second mutant run of
the top level gives each. An argued equivalence is reasoned from the RTL and probed in
simulation, not proved.

====  ==========================================================================================  ==========================
no.   change                                                                                      answer
====  ==========================================================================================  ==========================
0     rtl/slice/prawn_recip.sv:91: '(remainder != 25'd0) || quotient[1]' stuck at 1 in            argued equivalent
      'quotient[0] && ((remainder != 25'd0) || quotient[1])', in the logic of
      u_slice_3.u_attend.u_finalize.u_recip.round_up
3     rtl/spine/prawn_intake.sv:439: bit 0 of 'rows_out + {2'b0, row_begin}' stuck at 1, in       caught, long output stalls
      the logic of u_intake.rows_out (Yosys's $add, pin Y, bit 0 of 3)
12    rtl/spine/prawn_output_packer.sv:205: 'row[3:0] != 4'd0' stuck at 1 in '!rst_n ||           argued equivalent, gate
      (ho_valid != 4'd0) || pending || (row[3:0] != 4'd0)', in the logic of u_output.gate_en
15    rtl/spine/prawn_read_scheduler.sv:418: u_scheduler.scale_fill stuck at 1 in                 argued equivalent, gate
      'scale_fill && (v0_token == t[3:0])', in the logic of u_scheduler.scale_row
16    rtl/slice/prawn_finalize.sv:42: 'state == RECIPROCAL' stuck at 1, in the logic of           argued equivalent
      u_slice_0.u_attend.u_finalize.u_recip.start
18    rtl/spine/prawn_regs.sv:64: '|win_valid_q' stuck at 0 in '!rst_n | acc_valid |              argued equivalent, gate
      window_busy | done_q | (|win_valid_q)', in the logic of u_control.u_regs.gate_en
19    rtl/slice/prawn_attend.sv:230: bit 3 of the value after 'normalized_flags <= '0;' stuck     caught by pass 8
      at 0, in the logic of u_slice_2.u_attend.normalized_flags (Yosys's $mux, pin Y, bit 3 of
      4)
20    rtl/slice/prawn_slice_regs.sv:30: u_slice_2.u_regs.cfg_rdata[5] stuck at 0 (Yosys's         argued equivalent
      $dff, pin Q, bit 5 of 32)
24    rtl/spine/prawn_pass_status.sv:42: u_pass_status.flags[13] stuck at 1 in                    caught, STATUS.NAN polls
      'norm_done_late[i] ? nan[4*i +: 4] : flags[4*i +: 4]', in the logic of
      u_pass_status.flags_next (Yosys's $mux, pin A, bit 1 of 4)
28    rtl/slice/prawn_slice.sv:383: 'r_bk_valid || r_bv_valid' inverted in 'r_bk_valid ||         argued equivalent, gate
      r_bv_valid || r_ql_valid', in the logic of u_slice_2.work
29    rtl/common/prawn_fp32_quant.sv:22: bit 2 of 'buffer[i+1]' stuck at 0, in the logic of       caught by pass 13
      u_slice_3.u_attend.u_finalize.u_quant.buffer (Yosys's $memrd_v2, pin DATA, bit 2 of 32)
====  ==========================================================================================  ==========================

Six survivors lie in the slice and five in the spine. Four are now caught by
better tests. The other seven are argued to change nothing at the ports, for the
reasons given in the record of the second run, and the design was not changed for
any of them.

Open
----

* The spine unit bench (stream path with slice models) fails its throughput,
  sequence and gaps runs with the same error counts before and after this
  change (387,310, 28,710 and 44,670). It still expects one token per 18
  cycles from the 128-lane design, where 64 lanes take 36, and reports gaps
  inside key tiles. The quantizer unit bench passes (6,361 and 6,356 checks).
* The bisection covered the workload and stream passes runs only. The full set
  of 12 runs on the written-back RTL was run by the check itself.
