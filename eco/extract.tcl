# The flow's extraction refuses a route with shorts. The view then takes
# estimates from the global routes, and the log says which. SPEF_CHOICE
# names the file either way.
read_db $::env(DB_IN)
define_process_corner -ext_model_index 0 X
if {![catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  write_spef $::env(SPEF_OUT)
  utl::info FLW 646 "parasitics from the flow's extraction, $::env(SPEF_OUT)"
} else {
  utl::warn FLW 647 "the flow's extraction refused the route ($message); $::env(SPEF_OUT) holds estimates from the global routes"
  foreach lib $::env(SPEF_LIBS) { read_liberty $lib }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
}
set stream [open $::env(SPEF_CHOICE) w]
puts $stream [file normalize $::env(SPEF_OUT)]
close $stream
