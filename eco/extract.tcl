# The flow's extraction refuses a route with shorts. Repair then reads the
# parasitics named by SPEF_FALLBACK, which the log says, and SPEF_CHOICE
# names the file that it reads either way.
read_db $::env(DB_IN)
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  utl::warn FLW 645 "the flow's extraction refused the route ($message); repair reads $::env(SPEF_FALLBACK) instead, with estimates on the nets that it lacks"
  set spef $::env(SPEF_FALLBACK)
} else {
  write_spef $::env(SPEF_OUT)
  utl::info FLW 646 "repair reads the flow's extraction, $::env(SPEF_OUT)"
  set spef [file normalize $::env(SPEF_OUT)]
}
set stream [open $::env(SPEF_CHOICE) w]
puts $stream $spef
close $stream
