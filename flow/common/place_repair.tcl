# Setup repair at placement, after the stock repair of slew, capacitance and
# fanout and ahead of legalization, as a placement optimization does: it
# sizes, swaps threshold and buffers on the placement's wire estimates at the
# flow's corners, while the placement still has room to spread what it adds.
estimate_parasitics -placement
repair_timing_helper -setup
