# The flow's extraction refuses a route with shorts. Repair then reads the
# parasitics named by SPEF_FALLBACK, and a view takes estimates from the
# global routes; the log says which. SPEF_CHOICE names the file either way.
read_db $::env(DB_IN)
define_process_corner -ext_model_index 0 X
if {![catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  write_spef $::env(SPEF_OUT)
  utl::info FLW 646 "parasitics from the flow's extraction, $::env(SPEF_OUT)"
  set spef [file normalize $::env(SPEF_OUT)]
} elseif {[info exists ::env(SPEF_FALLBACK)]} {
  utl::warn FLW 645 "the flow's extraction refused the route ($message); repair reads $::env(SPEF_FALLBACK) instead, with estimates on the nets that it lacks"
  set spef $::env(SPEF_FALLBACK)
} else {
  utl::warn FLW 647 "the flow's extraction refused the route ($message); $::env(SPEF_OUT) holds estimates from the global routes"
  foreach lib $::env(SPEF_LIBS) { read_liberty $lib }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
  set spef [file normalize $::env(SPEF_OUT)]
}
set stream [open $::env(SPEF_CHOICE) w]
puts $stream $spef
close $stream
