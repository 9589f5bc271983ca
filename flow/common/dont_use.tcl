# The floorplan's first repair runs before the flow bars any cell, and its
# threshold swap would take flops off LVT.
set_dont_use $::env(DONT_USE_CELLS)
