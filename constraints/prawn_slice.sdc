# times in ps, capacitance in fF

# main clock
create_clock -name clk -period 901 [get_ports clk]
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

# The flow leaves scan_en free (SCAN_EN_FREE=1) so that shift paths get hold repair in this mode too.
if {![info exists ::env(SCAN_EN_FREE)] || $::env(SCAN_EN_FREE) != 1} {
  # functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Both sign-off modes hold scan_en constant, so no setup path starts at it.
  # Left free here, it would only make the repair speed up its buffer tree.
  set_false_path -setup -from [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# key, value and query broadcast from the spine's stage beside the pins
set_input_delay {*}$outside -max 450 [get_ports {bk_* bv_* ql_*}]
set_input_delay {*}$outside -min 0 [get_ports {bk_* bv_* ql_*}]

# reset stage and wake
set_input_delay {*}$outside -max 450 [get_ports {rst_n wake}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n wake}]

# register window
set_input_delay {*}$outside -max 450 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 450 [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -min -20 [get_ports {cfg_rvalid cfg_rdata*}]

# head outputs
set_output_delay {*}$outside -max 450 [get_ports {ho_valid ho_data*}]
set_output_delay {*}$outside -min -20 [get_ports {ho_valid ho_data*}]
set_input_delay {*}$outside -max 450 [get_ports ho_ready]
set_input_delay {*}$outside -min 0 [get_ports ho_ready]

# status
set_output_delay {*}$outside -max 450 [get_ports st_*]
set_output_delay {*}$outside -min -20 [get_ports st_*]

# scan
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
