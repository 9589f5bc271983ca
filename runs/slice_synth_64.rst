Slice synthesis at 64 lanes
===========================

The slice was synthesized at LANES = 64 (``SYNTH_PARAMETERS=LANES=64``) from
the RTL of the third placement run, with one change in a scratch copy of
``rtl/slice/prawn_slice.sv`` that is not committed: ``u_attend`` was given
``#(.LANES(LANES))``. Without it the back end stays at the package's 128
lanes while the score array drops to 64.

=================================  ========  ========  ===========  ============
build                              cells     flops     area         cell area
=================================  ========  ========  ===========  ============
128 lanes (third placement run)    157,053   35,893    32,458 um2   23,986 um2
64 lanes, u_attend at 128          134,045   33,700    29,362 um2   20,890 um2
64 lanes, u_attend at 64           103,770   27,415    24,756 um2   16,284 um2
=================================  ========  ========  ===========  ============

The middle row is from the RTL of the first synthesis; the other two are
from the RTL of the third placement run. Synthesis estimates the last one 24
ps short of the clock.

At 64 lanes the slice fits the roughly 110,000 cells that sign-off handles in
one level on this machine. Its 27,415 flops need at least 61 chains of 450;
the package has 48.

By the sizing rule of the slice budgets and outline document (scan flops
+0.0729 um2 each, taps about 170 um2, macros 8,472 um2, 62%), the 64-lane
slice needs a core of about 43,500 um2, about 170 x 255 um, and its cell area
is still above the 7,600 um2 at which the QS column fits.
