Gap between the bank row and the softmax fence
==============================================

The second full-size placement (the RTL with the three-stage FP32
multiplier: 154,283 cells and 35,481 flops at 128 lanes) did not route in the
trial global route of ``make prawn_slice-report``. Its tightest spot, (133.4,
249.7) to (135.7, 251.9) um at 255% of what detailed routing fills with ease,
lay on the upper edge of the softmax fence, under the channel of the third
bank pair, and 23% of the die asked for over 100%.

The fence stood 4 um below the banks, so the nets between the bank pins and
the merge and finalize logic had to cross the fenced softmax cells. The gap
was made a setting (``SOFTMAX_FENCE_GAP``) and the same netlist was placed
with three more gaps, and once with a lower placement density, each with
``make prawn_slice-place prawn_slice-report`` on 4 threads:

==========  ========  =========  ============  ==============  ===========
gap         density   WNS        TNS           die over 100%   over 115%
==========  ========  =========  ============  ==============  ===========
4 um        0.68      -234.7 ps  -54,187 ps    23%             173,409
12 um       0.68      -171.1 ps  -49,711 ps    18%             132,532
24 um       0.68      -267.1 ps  -70,629 ps    17%             117,463
40 um       0.68      -136.6 ps  -56,739 ps    19%             140,331
4 um        0.62      -358.1 ps  -67,853 ps    21%             138,126
==========  ========  =========  ============  ==============  ===========

The worst slack moves by over 100 ps between these runs, which is placement
noise on unrepaired paths rather than an effect of the gap. The overfull
routing falls by a quarter from 4 um to 12 um and changes little beyond it, and
12 um gives the best TNS, so the gap is now 12 um. A lower density spread the
cells further and lost timing without easing routing.

No setting routes this netlist: about a fifth of the die stays over capacity
on M2 to M6 at 66% utilization after placement. That needs fewer cells at
the same outline rule, which is the choice of LANES and the unit sizes.

Picture
-------

``doc/images/prawn_slice_place.png`` was written by ``make prawn_slice-image``
from the placed DEF of the run with the 12 um gap on the netlist of
157,053 cells, and now shows slice_place_lanes64: the QS column on the west edge, the bank pairs on the north
edge, the softmax fence below them and the cell density elsewhere.
