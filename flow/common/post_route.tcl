# The router stops once its count falls slowly. Further calls go on from
# where it stopped, while the count still falls.
proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $stream
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set count [route_violations $report]
for {set call 0} {$call < $::env(ROUTE_EXTRA_CALLS) && $count > 0} {incr call} {
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set previous $count
  set count [route_violations $report]
  utl::info FLW 601 "route call [expr {$call + 2}]: $count violations, $previous before"
  if {$count >= $previous} break
}

# A route that is left with violations or open nets is still written, so
# that fill, GDS and sign-off show them; the route check fails on it.
if {$count > 0 || ![design_is_routed]} {
  utl::warn FLW 602 "route written with $count violations"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
