First full synthesis of the slice
=================================

The slice top landed with all its units and was synthesized at full size with
``make prawn_slice-synth``, at the slow corner with the LVT, RVT and SLVT
libraries, kept registers, same-polarity flops and inferred clock gates.

============================  ===========  ============  ================
build                         cells        flops         area
============================  ===========  ============  ================
prawn_slice, LANES = 128      148,979      35,761        31,620 um2
of which macros               12           --            8,472 um2
standard cells                148,967      35,761        23,149 um2
============================  ===========  ============  ================

Synthesis took 22 s of wall time on 4 threads and 1.4 GB of memory. It gave
3,351 inferred clock gates for 21,385 flops, beside the root gate, and its own
layout estimate misses the clock by 194 ps, on the merge's FP32 adder (from
``u_attend.u_merge.g_add[0].u_add.s_aligned[0]`` to
``u_attend.u_merge.g_add[0].u_add.pipe[0][27]``). The log lines are kept with
the tools' log excerpts.

Units synthesized alone from the same sources at 128 lanes (each with the
slice SDC, whose port names mostly do not apply to a unit):

======================  ========  ========  ==========
unit                    cells     flops     area
======================  ========  ========  ==========
prawn_attend            99,645    24,763    17,824 um2
  prawn_softmax         32,363    8,935     4,699 um2
  prawn_value_array     35,081    7,460     5,390 um2
  prawn_merge           29,012    5,232     3,700 um2
  prawn_finalize        16,681    3,129     2,278 um2
prawn_score_array       47,770    7,700     6,758 um2
prawn_query_store       8,369     2,037     7,254 um2
======================  ========  ========  ==========

The areas of prawn_attend and prawn_query_store include their macros.

Consequences
------------

* Sign-off fits about 110,000 synthesized cells in one level on ASAP7 on this
  machine, and the slice has 148,979 at 128 lanes, so LANES must go below 128.
* A trial at LANES = 64 (``-parameter LANES=64`` on prawn_slice) gave 134,045
  cells and 33,700 flops, but ``u_attend`` is instantiated without the LANES
  parameter and stayed at 128 lanes. prawn_attend alone at 64 lanes has
  78,476 cells and 19,531 flops (21,169 and 5,232 fewer), so the slice at 64
  lanes is estimated at about 112,900 cells and 28,500 flops. This is an
  estimate from unit runs, not a slice build.
* With 48 chains (SLICE_CHAINS) of at most 450 flops the slice can hold
  21,600 flops. It has 35,761 at 128 lanes (80 chains needed) and about
  28,500 at 64 (64 chains needed).
* The outline was sized from this run (the slice budgets and outline
  document, section Outline): a core of 192.294 x 288.36 um.
