# times in ps, capacitance in fF

# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]

# functional ports, held by the spine during shift
set_input_delay {*}$outside -max 5000 [get_ports {bk_* bv_* ql_* rst_n wake cfg_valid cfg_write cfg_addr* cfg_wdata* ho_ready}]
set_input_delay {*}$outside -min 0 [get_ports {bk_* bv_* ql_* rst_n wake cfg_valid cfg_write cfg_addr* cfg_wdata* ho_ready}]
set_output_delay {*}$outside -max 5000 [get_ports {cfg_rvalid cfg_rdata* ho_valid ho_data* st_*}]
set_output_delay {*}$outside -min -20 [get_ports {cfg_rvalid cfg_rdata* ho_valid ho_data* st_*}]
