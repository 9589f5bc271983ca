# PRAWN-MLA engine top: spine logic and four hardened slices
kind = "block"
kit = "asap7"

# twice the spine's own estimate of 28,000 cells
cells = 56000

# the 3% static drop is shared evenly with the slice (1.5%)
[limits]
ir_drop_pct = 1.5

# M8 and M9 carry only supplies
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clk to hclk crossings and asynchronous resets
[timing]
max_delay_ns = 0.9

# main clock, 1.11 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.901
uncertainty_ns = [0.008, 0.030]

# AHB fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream from the adjacent bridge; in_ready is returned to it
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# output stream to the adjacent bridge; out_ready comes from it
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# AHB-Lite register port on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# tester side of the scan chains
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# IR estimate for each tile-buffer SRAM
[power]
macro_mw.fakeram7_64x256 = 4.0

# one cached token every 18 cycles at 128 lanes, every 36 at 64
[[goal]]
figure = "token_lane_cycles"
value = "bench_token_cycles * bench_lanes"
max = 2304

# lanes per slice accepted by the architects
[[goal]]
figure = "bench_lanes"
min = 64
max = 128

# outline at RTL freeze: two 172.8 x 258.12 um slices on each side of a
# 120.096 um spine, with a 2.16 um channel, give a 465.696 x 518.4 um die
[[goal]]
figure = "die_area_um2"
max = 241417
