# macro clock pins onto the nearest leaf of the register tree on their own clock net
set block [ord::get_db_block]
proc leaf_nets {block root} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks} { lappend found [list $net [$inst getLocation]] }
  }
  return $found
}

set leaves {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {![info exists leaves_of($net_name)]} {
    set leaves_of($net_name) [leaf_nets $block $net_name]
  }
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance 0
  foreach leaf $leaves_of($net_name) {
    lassign $leaf net location
    lassign $location lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $net_name]
  }
  $iterm connect $best
}

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
