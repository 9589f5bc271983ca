Slice synthesis at 64 lanes from the package
============================================

The slice was synthesized with ``make prawn_slice-synth`` from commit f92ba8f,
where the package sets LANES = 64 and ``prawn_attend`` takes it, so the whole
slice is at 64 lanes without parameters on the command line.

=================================  ========  ========  ===========  ============
build                              cells     flops     area         cell area
=================================  ========  ========  ===========  ============
64 lanes, scratch copy (before)    103,770   27,415    24,756 um2   --
64 lanes, package (this run)       103,461   27,415    24,720 um2   16,449 um2
=================================  ========  ========  ===========  ============

The cells include the 12 macros, and there are 2,944 clock gates, 2,943 of
them inferred. The cell area is the total less the macros at their Liberty
areas (6,070 um2 for the QS SRAMs and 2,202 um2 for the banks). The earlier
records took the LEF outlines (8,472 um2) off instead, which put their cell
areas about 200 um2 low.

Synthesis took 11 s of wall time on 8 threads and 1.2 GB of memory. Its own
layout estimate misses the clock by 22 ps, on the output ports
(``u_head_out.ho_valid`` to ``ho_valid``); the worst path between registers
meets it by 8 ps in that estimate.

The outline was sized from this run by the rule of the slice budgets and
outline document: 27,079 um2 of cells, scan flops, taps and macros at 62%
give a core of 170.64 x 255.96 um, and the cell area is above the 7,600 um2
at which the QS column fits. The 27,415 flops fill the package's 64 chains
with 429 at most.
