foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)

# extraction with the flow's rules, which timing sees once it is read back
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)

# The constraints take the mean clock arrival at the registers, so they are
# read on the extracted layout. The parasitics are then read again, since a
# load that the constraints set is timed wrongly until they are.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_OUT)

# slack of one check at this corner
set check $::env(TIMING_CHECK)
set corner $::env(TIMING_CORNER)
set delay [expr {$check eq "setup" ? "max" : "min"}]
set worst [sta::worst_slack_cmd $delay]
if {$worst > 1.0} {
  utl::error FLW 631 "no constrained path for $check at $corner"
}
puts [format "route timing: %s at %s, WNS %.1f ps, TNS %.1f ps, %d endpoints under zero" \
  $check $corner [expr {$worst * 1e12}] [expr {[sta::total_negative_slack_cmd $delay] * 1e12}] \
  [sta::endpoint_violation_count $delay]]
report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
if {$worst < 0} {
  puts "slack negative"
} else {
  puts "slack met"
}
