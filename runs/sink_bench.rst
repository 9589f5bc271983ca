Sink logit model and bench
==========================

The sink logit is a late change, so its model, cases and bench live as
patches beside the frozen design. ``make eco-sources`` copies ``rtl/``,
``tb/``, ``model/`` and ``tests/cases`` into ``build/eco/src``, applies
``eco/rtl.patch`` (when it exists), ``eco/model.patch`` and ``eco/tb.patch``,
and writes the sink case there with the patched generator. ``make eco-model``
runs the model tests on that copy, and ``make eco-bench`` builds the top-level
testbench from it and runs the frozen bench's twelve runs and ``+test=sink
+seed=1`` with ``tools/top_bench.sh``, in two states as sign-off's bench check
does. The frozen files are not changed.

Model
-----

The patched model holds SINK[h] as a register (reset 0xFF800000, all 32 bits
read back) and copies it at the pass start beside SCALE. A head whose sink is
finite starts at m0 = ceil(sink) and at the l0 that the exp2 step gives for
add(sink, -m0) (``prawn_numerics.sink_start``), and a sink of +inf or any NaN
sets the head's invalid flag. Float64 attention gains the sink as a term
2^(sink - top) in the denominator.

``make eco-model`` passed: ``71 passed in 35.72s``. The 58 frozen tests run
unchanged but for the SINK read of the register test, which now expects the
written value. Among them, the committed-case test regenerates every existing
case with the patched model and compares it byte for byte with the patched
copy. The patch changes only the SINK[0] and SINK[15] lines of each case's
``expect.hex`` and ``info.txt``, from 00000000 to FF800000. The files
``in.hex``, ``out.hex``, ``regs.hex`` and ``status.hex`` of all six cases are
those of the frozen model, so with every sink at -inf the patched model gives
the frozen results on every existing case.

The new unit tests, each also run against a faulty variant that must fail:

==========================================  ===========================================  ================================
test                                        rows of the sink table                       faulty variant
==========================================  ===========================================  ================================
``test_sink_start_values``                  m0 and l0, +0, -0 and subnormals, 2^100      floor in place of ceil
``test_sink_outcomes``                      above every s2, x below -32 for every        sink multiplied by SCALE;
                                            token, equal to the running maximum, 127     l0 held at 1.0
                                            below, zeros, float64 agreement
``test_sink_invalid``                       +inf and NaN of both signs and several       NaN read as -inf
                                            payloads, other heads unchanged, STATUS
                                            and ERROR
``test_sink_none``                          -inf written over other values, N = 0        reset to +0
``test_sink_empty_tiles``                   all-empty tile, with and without a sink      l cleared by an empty tile
``test_sink_capture``                       write during a pass applies from the next    copy taken at the end of W
                                            pass start and reads back at once
==========================================  ===========================================  ================================

Bench
-----

``+test=sink`` first reads all 16 SINK registers after power-up (0xFF800000).
It then writes to every head a distinct pattern, then its complement and then
NaN payloads and subnormals, and reads every head back after each round. The
registers must keep their values through hresetn, and must return to -inf
after rst_n alone and after both resets together. The test then runs the sink
case. After each pass's last output beat it reads STATUS[31:16] and ERROR
against ``status.hex`` and the new ``error.hex``. Every SINK write of the case
is read back at once during the pass, and other heads are read at random
during traffic. After the case, rst_n must again set every SINK to -inf.

The sink case has three passes at OUT_ROWS 1, 15,576 input beats and 48
output beats. Each sink is chosen from the scores of its own pass, and the
generator checks that every head shows its intended outcome in the model and
agrees with float64 attention.

========================  ==============================================================  ==========
outcome                   heads (pass: head)                                              slices
========================  ==============================================================  ==========
above every s2            0: 0, 5, 14; 1: 1, 9, 13; 2: 0, 6, 11                           0, 1, 2, 3
equal to the running max  0: 1, 6, 11; 1: 3, 7, 12; 2: 1, 5, 10, 15                       0, 1, 2, 3
+inf                      0: 2, 7, 15; 2: 8                                               0, 1, 2, 3
NaN                       0: 3 (7FC00000), 4 (FF800001), 10 (7F800001); 2: 13 (FFFFFFFF)  0, 1, 2, 3
-inf, written             1: 0, 2, 5, 10, 15; 2: 3, 7                                     0, 1, 2, 3
40 above every s2         0: 8; 1: 6; 2: 4                                                1, 2
127 below the first tile  0: 9; 1: 11                                                     2
between the scores        1: 4, 14; 2: 2, 9, 12                                           0, 1, 2, 3
+0, -0 and subnormals     0: 12, 13; 1: 8; 2: 14                                          2, 3
========================  ==============================================================  ==========

Pass 0 has N = 20 and pass 1 has N = 40 (three tiles), both at SCALE
log2(e)/sqrt(576), and pass 2 has N = 12 at SCALE 0.1. The sinks of pass 1
are written 44 beats into pass 0's T segment, and most sinks of pass 2 are
written 44 beats into pass 1's T segment. Each of those passes has then
started, and its first tile (16 tokens, 176 beats) has not yet been scored,
so a sink unit that read the live register in place of the pass copy would
give wrong results. The plan's pass-start
window, up to eight cycles after a first T beat, is avoided. The sinks of
heads 1, 6, 11 and 12 are written 300 beats into pass 1's W segment as four
pipelined AHB pairs with SCALE (bit 31 of the address in ``regs.hex``). SCALE
comes first for heads 1 and 11 and the sink first for heads 6 and 12, and
only the last pair's SCALE (0.1) holds for pass 2. ERROR is cleared at the
first T beat of passes 1 and 2, so ERROR reads 4, 0 and 4 after the three
passes, and STATUS[31:16] reads 849C, 0000 and 2100.

On the frozen RTL
-----------------

``eco/rtl.patch`` does not exist yet, so ``make eco-bench`` ran the patched
testbench on the frozen RTL and failed, as it must (``bench: 1 passed, 12
failed``, 45 s for the build and the 13 runs). Every run that reads the expected registers fails on SINK[0] and
SINK[15], and the registers and sink runs fail at their first SINK read:

.. code-block:: text

   FAIL test=stream,case=special: exit 0, last bench line 'BENCH FAIL 2 errors'
     BENCH FAIL at 119497.095 ns: case special: expect.hex read 7: 0x140 reads 00000000, expected ff800000
   FAIL test=registers: exit 0, last bench line 'BENCH FAIL 8 errors'
     BENCH FAIL at 154.595 ns: SINK reset value: 0x140 reads 00000000, expected ff800000
   FAIL test=sink,seed=1: exit 0, last bench line 'BENCH FAIL 8 errors'
     BENCH FAIL at 64.595 ns: after power-up, SINK[0]: 0x140 reads 00000000, expected ff800000
   bench: 1 passed, 12 failed
   eco-bench: eco/rtl.patch is missing, so the bench ran on the frozen RTL

Only ``test=reset_sweep``, which reads no SINK, passed. The output beats and
STATUS of every existing case matched, as they must with every sink at -inf.

A stand-in RTL patch that holds the four registers of each slice with reset
-inf and read-back, but no arithmetic, was used to try the bench itself. It
was not kept. On it the sink run passed against a sink case generated with
the sinks left out of the arithmetic (33 SINK read-backs during passes, the
pipelined pairs' SCALE 0.1 in force for pass 2), as did the registers run and
the small case. Against the real sink case the sink run failed at output beat
0. It also failed on a copy whose ``error.hex`` and ``status.hex`` expected
ERROR 4 after pass 1 and NAN 0400 after pass 2. The slice unit bench gave
184 passed and 8 failed on the frozen RTL and 192 passed on the stand-in, and
the attend unit bench gave 1321 passed and 2 failed, then 1323 passed.

On the patch
------------

``eco/rtl.patch`` changes ``prawn_softmax.sv`` alone. ``make eco-model``
passed (``71 passed in 25.46s``) and ``make eco-bench`` passed every run:

.. code-block:: text

   pass test=stream,case=special
   pass test=registers
   pass test=sink,seed=1
   bench: 13 passed, 0 failed

The sink run read back 33 SINK writes during passes and compared 1,268
register values during traffic. The unit's assertion that the p engine is
idle and no tile is queued when a prologue starts held in every run. On the
patched copy the slice unit bench gave ``prawn_slice: 192 passed, 0
failed`` and the attend unit bench ``1323 passed, 0 failed`` (LANES 128).
Neither unit bench has a finite sink, so the prologue runs only in the sink
case.

For the frozen comparison the top-level bench was built twice from the
patched testbench, on the frozen RTL and on the patched RTL, with a probe
bound into ``prawn_mla`` and ``prawn_slice`` that logged every change of
``in_ready``, ``out_valid``, ``out_data``, ``out_last``, ``ahb_hreadyout``
and ``ahb_hresp`` and of each slice's status, head output and
``cfg_rvalid``, with the clk cycle. Read data was left out, since SINK reads
differ. The frozen build's error limit was raised so that the registers run
went to its end. All 60 logs of the twelve frozen runs (top and four slices)
were identical. The probe was not committed. It found a patch that kept
busy one cycle longer at every pass start in all four slice logs, while the
bench passed that patch.

Synthesis of the slice ran once on each RTL with the flow's script, the
patched one on the copy (``make prawn_slice-synth`` into a build folder of
its own):

=============================  ==========  ==========  ======
figure                         frozen      patched     change
=============================  ==========  ==========  ======
cells                          103,420     104,121     +701
registers                      27,601      27,738      +137
area (um2)                     24,751.4    24,878.9    +127.5
estimated miss of 901 ps (ps)  26          21
=============================  ==========  ==========  ======

In both runs the estimate's latest paths are the status outputs of the slice
(``st_value_ready``, ``ho_valid``). All 128 sink flops sit behind clock gates
that synthesis inferred on the free-running clock. A copy of the script with
extra path reports gave the new logic's worst paths as the pass-start
strobe (``u_ingress/ql_kind_q``) to ``l`` at +61.3 ps and to ``tile_max`` at
+97.4 ps, both through its fan-out net, whose buffers synthesis leaves to
layout. The first patch put the sink select in front of the adder's operand
registers, where the epilogue path from ``count`` through the scaled l came
to -2.3 ps against +26.6 ps on the frozen RTL. With the sinks on the
epilogue's early leg those registers time at +79.9 ps. These are synthesis
figures with wires estimated from the area, not layout.

What is open
------------

* The sink case writes sinks 44 beats into a T segment, inside the span
  that the interface's Pass start now leaves to either pass. It checks the
  RTL's choice, the next pass. The swept writes of C13 and a window write in
  the cycle of the pass start (C12) are not run.
* The rows for N = 0 and for an all-empty tile are gone from the interface.
  The model keeps its tests of them.
* The eco bench has 13 runs, and sign-off's bench check allows twelve. A
  sign-off configuration of the late change must merge runs or carry the
  sink run as another bench.
* Gate-level simulation, coverage and mutants were not run on the patched
  copy.
* The bench checks results and registers, not cycle timing, so it passed a
  patch that changed the slices' busy. The frozen comparison above was a
  one-off probe and is not part of ``make eco-bench``.
* The four-state reset simulation, idle power, the scan shift and the ECO
  stage's layout and sign-off were not run on the patch.
