# mode func, times in ps and loads in fF

# clocks
create_clock -name clk -period 901 [get_ports clk]
create_clock -name hclk -period 1250 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tile-buffer SRAMs have a typical view only, so they get 10% each way
set sram_cells [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# The flow leaves scan_en free (SCAN_EN_FREE=1) so that the shift paths get
# hold repair from this file too; sign-off reads it with scan off.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) == 1}]
if {!$scan_en_free} {
  # scan is off in this mode
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean arrival of each clock at its registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# input stream
set stream_inputs [get_ports {in_valid in_data[*] in_kind[*] in_last}]
set_input_delay {*}$clk_arrival -max 360 $stream_inputs
set_input_delay {*}$clk_arrival -min 0 $stream_inputs
set_output_delay {*}$clk_arrival -max 405 [get_ports in_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports in_ready]

# output stream
set stream_outputs [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$clk_arrival -max 405 $stream_outputs
set_output_delay {*}$clk_arrival -min 0 $stream_outputs
set_input_delay {*}$clk_arrival -max 360 [get_ports out_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports out_ready]

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$hclk_arrival -max 625 $ahb_inputs
set_input_delay {*}$hclk_arrival -min 0 $ahb_inputs
set_output_delay {*}$hclk_arrival -max 625 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0 $ahb_outputs

# scan ports
# The chains shift only in mode shift, which times these pins. Here scan_in
# reaches only the scan inputs of flops held in capture, and scan_out shows the
# last flop of each chain, which nothing outside samples. The zero delays give
# every pin a clock, and the false paths take them out of this mode.
# The flow stitches the spine's hclk flops into chain 0, whose pins take hclk.
set clk_scan_in {}
set clk_scan_out {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne "scan_in\[0\]"} { lappend clk_scan_in $port }
}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne "scan_out\[0\]"} { lappend clk_scan_out $port }
}
set_input_delay {*}$clk_arrival 0 $clk_scan_in
set_output_delay {*}$clk_arrival 0 $clk_scan_out
set_input_delay {*}$hclk_arrival 0 [get_ports {scan_in[0]}]
set_output_delay {*}$hclk_arrival 0 [get_ports {scan_out[0]}]
if {!$scan_en_free} {
  set_false_path -from [get_ports {scan_in[*]}]
  # the outputs of the chains, as above
  set_false_path -to [get_ports {scan_out[*]}]
} else {
  # In the flow the chains keep their hold checks at the zero delays of
  # mode shift; their setup belongs to the shift period, which mode shift
  # times, so it is left out here, as for the enable.
  set_input_delay {*}$clk_arrival 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
  # the outputs of the chains, as above
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# asynchronous resets
# Each raw reset enters two-flop synchronizers in both domains. The pins get a
# zero delay on their own clock so that the bound below has a start, and the
# bound keeps the wire from the pin to the first stages inside one clk period.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# a raw reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clk and hclk crossings
# The register bridge crosses with a toggle pair through two-flop synchronizers
# and data that is held from before the toggle until after its acknowledge.
# The bound keeps every crossing wire shorter than one clk period, which the
# handshake needs.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the same bound on the way back
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same on the way back
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
