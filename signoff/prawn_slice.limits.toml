# PRAWN-MLA head slice, hardened once and placed four times
kind = "block"
kit = "asap7"

# twice the slice's estimate of 75,000 cells at 128 lanes
cells = 150000

# the 3% static drop is shared evenly with the top (1.5%); on the closed
# layouts the slice measured 1.39% and the top 1.35% on VDD
[limits]
ir_drop_pct = 1.5

# the slice owns M1 to M6, supplies included
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# main clock, 1.11 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.901
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# IR estimates for the query store and accumulator banks
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 3.0

# outline at RTL freeze: a 170.64 x 255.96 um core at 62% starting
# utilization, with a 1.08 um margin, gives a 172.8 x 258.12 um die
[[goal]]
figure = "die_area_um2"
max = 44604
