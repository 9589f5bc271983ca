# mode shift, times in ps and loads in fF

# clocks
# The tester runs both clocks at 10 ns in this mode, from separate pins.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean arrival of each clock at its registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# scan ports
# scan_en is left free, so that both the shift and the capture paths are timed.
# The tester drives both clock pins with one waveform. Chain 0 holds the
# spine's hclk flops, so its pins count from the hclk tree's mean arrival, and
# every other scan pin from the clk tree's.
set clk_scan_inputs {}
set scan_outputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne "scan_in\[0\]"} { lappend clk_scan_inputs $port }
}
set scan_inputs [concat [get_ports scan_en] $clk_scan_inputs]
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne "scan_out\[0\]"} { lappend scan_outputs $port }
}
set_input_delay {*}$hclk_arrival -max 2500 [get_ports {scan_in[0]}]
set_input_delay {*}$hclk_arrival -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$hclk_arrival -max 2500 [get_ports {scan_out[0]}]
set_output_delay {*}$hclk_arrival -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$clk_arrival -max 2500 $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_arrival -max 2500 $scan_outputs
set_output_delay {*}$clk_arrival -min 0 $scan_outputs

# functional ports
# The streams and the bus carry nothing while the chains shift, and mode func
# times them, so they are not timed here. The zero delays give every pin a
# clock, and the false paths take them out of this mode.
set stream_inputs [get_ports {in_valid in_data[*] in_kind[*] in_last out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_last}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$clk_arrival 0 $stream_inputs
set_output_delay {*}$clk_arrival 0 $stream_outputs
set_input_delay {*}$hclk_arrival 0 $ahb_inputs
set_output_delay {*}$hclk_arrival 0 $ahb_outputs
set_false_path -from [concat $stream_inputs $ahb_inputs]
# the outputs of the streams and the bus, as above
set_false_path -to [concat $stream_outputs $ahb_outputs]

# asynchronous resets
# Each raw reset enters two-flop synchronizers in both domains. The pins get a
# zero delay on their own clock so that the bound below has a start, and the
# bound keeps the wire from the pin to the first stages inside one clk period of mode func.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# a raw reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clk and hclk crossings
# The register bridge keeps the bound of mode func between the two domains. It
# is set between registers alone, so that the scan ports of the hclk chains
# keep the 2.5 ns budget against clk.
set clk_registers [all_registers -clock clk]
set hclk_registers [all_registers -clock hclk]
if {![llength $clk_registers] || ![llength $hclk_registers]} {
  error "a clock domain has no registers, so the crossing bounds would match nothing"
}
set_max_delay 900 -ignore_clock_latency -from $clk_registers -to $hclk_registers
# the same bound on the way back
set_max_delay 900 -ignore_clock_latency -from $hclk_registers -to $clk_registers
# hold has no meaning across the bridge
set_false_path -hold -from $clk_registers -to $hclk_registers
# the same on the way back
set_false_path -hold -from $hclk_registers -to $clk_registers
