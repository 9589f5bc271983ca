# closure ECO on a routed database: the place and route tool's own repair of
# routed timing, which extracts the layout with the flow's rules, repairs
# setup, hold and limits, routes the touched nets and undoes rounds that lose

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DB_IN)
set_dont_use $::env(ECO_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the level's own edits, routed by the repair's first round
global_route -start_incremental
foreach script [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : {}}] {
  source $script
}
global_route -end_incremental

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# margins in the libraries' time unit, ps
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
repair_routed_timing -more_rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

drt::check_drc -output_file $::env(ECO_DRC)
# a route with shorts cannot be extracted; the route check then fails on it
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  utl::warn FLW 627 "no extraction of the ECO's layout: $message"
} else {
  utl::info FLW 621 [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew misses" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
}
write_db $::env(DB_OUT)
