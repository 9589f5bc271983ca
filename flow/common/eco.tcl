# ECO on the routed database: the setup, hold and slew misses that the
# extracted parasitics show are repaired, the new and resized cells are
# placed among the fixed ones, and the nets they touch are routed again.
#
# DB_IN, DB_OUT        routed database before fill, and the result
# ECO_SPEF             extracted parasitics of DB_IN (one RC set serves both corners)
# ECO_SDC              the flow's constraints
# ECO_DONT_USE         cells the flow does not use
# ECO_SLOW_LIBS, ECO_FAST_LIBS  Liberty of the slow and fast corners, macros included
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN  margins in ps (defaults 5 and 0)
# ECO_ROUTE_CALLS      router calls at most (default 3); a call that does not
#                      lower the count of violations ends them
# ECO_DRC              the router's report of this stage
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, DETAILED_ROUTE_END_ITERATION

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DB_IN)
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

proc eco_summary {label} {
  set slews [sta::max_slew_violation_count]
  utl::info FLW 621 [format "%s: setup %.1f ps, hold %.1f ps, %d slew misses" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $slews]
}
eco_summary "before the ECO"

# the cells that stand keep their places; only new and resized ones move
set masters [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $locked {
  if {[$inst getMaster] ne "NULL"} { $inst setPlacementStatus PLACED }
}
# cells whose master changed may move, and the new cells take free sites
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
# the nets of the changed cells lose their wires and are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
global_route -end_incremental
utl::info FLW 622 "[llength $changed] cells new or resized, $rerouted nets routed again"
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
set calls [expr {[info exists ::env(ECO_ROUTE_CALLS)] ? $::env(ECO_ROUTE_CALLS) : 3}]
set count -1
for {set call 1} {$call <= $calls} {incr call} {
  detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set previous $count
  set count [route_violations $::env(ECO_DRC)]
  utl::info FLW 623 "ECO route call $call: $count violations"
  if {$count == 0 || ($previous >= 0 && $count >= $previous)} break
}
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
eco_summary "after the ECO, on the earlier extraction for nets it did not touch"
write_db $::env(DB_OUT)
