read_db $::env(DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CHANGE)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set region [$block findRegion $::env(ECO_REGION)]
set group [$block findGroup $::env(ECO_REGION)]
if {$region eq "NULL" || $group eq "NULL"} { utl::error FLW 631 "no region $::env(ECO_REGION)" }
set region_box [lindex [$region getBoundaries] 0]
set unit_pattern $::env(ECO_UNIT_PATTERN)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 632 "no instance $name in the layout" }
  return $inst
}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# clock branches and scan enable leaves, read before anything changes
set branches [dict create]
foreach item $eco_clock_groups {
  lassign $item name sinks
  set unit {}
  set other {}
  foreach sink $sinks {
    set inst [[ord::get_db_block] findInst $sink]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set entry [concat [centre $inst] [list $net [string match ICG* [[$inst getMaster] getName]]]]
    if {[string match $unit_pattern $sink]} { lappend unit $entry } else { lappend other $entry }
  }
  dict set branches $name [expr {[llength $unit] ? $unit : $other}]
  if {![llength [dict get $branches $name]]} { utl::error FLW 633 "clock $name has no branch in the layout" }
}
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match $unit_pattern [$inst getName]] && [is_register $inst]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { lappend enable_leaves [concat [centre $inst] [list $net]] }
  }
}

proc nearest {entries x y} {
  set best ""
  set best_distance 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

# Chains as stitched, each from its scan input: repair can put a buffer or
# an inverter, a clock inverter among them, into a hop and share it with
# logic, so each hop searches the tree behind a flop level by level.
proc chain_next {net} {
  set queue [list $net]
  set visited [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $visited $next]} {
            dict set visited $next 1
            lappend queue $next
          }
        }
      }
    }
  }
  return ""
}
set chain_of [dict create]
set chain_length [dict create]
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set length 0
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set inst [chain_next $net]
    if {$inst eq ""} break
    dict set chain_of [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  dict set chain_length $chain $length
  incr chain
}
set chain_count $chain
utl::info FLW 634 "scan: $chain_count chains of [tcl::mathfunc::min {*}[dict values $chain_length]] to [tcl::mathfunc::max {*}[dict values $chain_length]] flops before the ECO"

global_route -start_incremental

# new nets, and existing ones by the register pin or port that drives them
set new_nets [dict create]
set touched [dict create]
proc resolve {reference} {
  global new_nets block gate_alias
  lassign $reference kind first second
  switch $kind {
    net {
      if {[dict exists $gate_alias $first]} { set first [dict get $gate_alias $first] }
      if {![dict exists $new_nets $first]} {
        if {[$block findNet $first] ne "NULL"} { utl::error FLW 635 "net $first exists already" }
        dict set new_nets $first [odb::dbNet_create $block $first]
      }
      return [dict get $new_nets $first]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} { utl::error FLW 632 "no port $first in the layout" }
      return [$bterm getNet]
    }
    pin {
      set net [[[find_inst $first] findITerm $second] getNet]
      if {$net eq "NULL"} { utl::error FLW 636 "$first/$second drives no net" }
      return $net
    }
  }
  return ""
}

# Synthesis splits the registers of one enable over gates of six or seven,
# which costs more clock power than the gating saves. Gates with the same
# enable, clock and test enable become one, and each drives its registers
# through a buffered tree of its own.
set gate_alias [dict create]
set gate_keys [dict create]
set kept_cells {}
foreach cell $eco_cells {
  lassign $cell kind name master_name connections
  if {$kind eq "gate"} {
    set key {}
    set output ""
    foreach connection $connections {
      if {[lindex $connection 0] eq "GCLK"} {
        set output [lindex $connection 1 1]
      } else {
        lappend key $connection
      }
    }
    set key [lsort $key]
    if {[dict exists $gate_keys $key]} {
      dict set gate_alias $output [dict get $gate_keys $key]
      continue
    }
    dict set gate_keys $key $output
  }
  lappend kept_cells $cell
}
set eco_cells $kept_cells
utl::info FLW 652 "clock gates: [expr {[dict size $gate_keys] + [dict size $gate_alias]}] from synthesis merged into [dict size $gate_keys], one for each enable"

# Registers are built as the scan flops that the floorplan swaps in, so
# they match the rest; clock, scan enable and scan input wait for the place.
set new_insts {}
set new_registers {}
set deferred {}
set counts [dict create logic 0 gate 0 register 0]
foreach cell $eco_cells {
  lassign $cell kind name master_name connections
  if {$kind eq "register"} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      utl::error FLW 637 "$name is a $master_name, which has no scan twin"
    }
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  # a new clock gate is a strong one with the clock pin load of the
  # smallest, so the branch it taps sees no more load and its flops no slow edge
  if {$kind eq "gate"} {
    set master_name $::env(ECO_CLOCK_GATE)
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 632 "no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { utl::error FLW 635 "instance $name exists already" }
  set inst [odb::dbInst_create $block $master $name]
  $group addInst $inst
  lappend new_insts $inst
  dict incr counts $kind
  foreach connection $connections {
    lassign $connection pin reference
    set iterm [$inst findITerm $pin]
    if {[lindex $reference 0] in {clock scan_enable}} {
      lappend deferred [list $iterm $reference]
    } else {
      $iterm connect [resolve $reference]
    }
  }
  if {$kind eq "register"} {
    lappend new_registers $inst
    lappend deferred [list [$inst findITerm SE] scan_enable]
  }
  if {$kind eq "gate"} {
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
  }
}

# loads of the changed cones move to the new ones
set seeds {}
foreach item $eco_reconnect {
  if {[lindex $item 0] eq "pin"} {
    lassign $item kind name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend seeds $old
    }
    if {[lindex $reference 0] eq "clock"} {
      lappend deferred [list $iterm $reference]
    } else {
      $iterm connect [resolve $reference]
    }
  } else {
    lassign $item kind name reference
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      lappend seeds $old
    }
    $bterm connect [resolve $reference]
  }
}

# registers that the change drops leave their chain, which closes behind them
foreach name $eco_removed {
  set inst [find_inst $name]
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $scan_input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan_input
  }
  dict set touched $scan_input 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend seeds $net }
  }
  dict unset chain_of $name
  odb::dbInst_destroy $inst
}

# gates left without loads go, back to the registers and ports
set removed_cells 0
set queue $seeds
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[catch {$net getName}] || [$net isSpecial]} continue
  set loads [llength [$net getBTerms]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} {
    dict set touched $net 1
    continue
  }
  if {$driver eq "" || [is_register $driver] || [[$driver getMaster] isBlock]} {
    dict set touched $net 1
    continue
  }
  # a cell with two outputs (a full adder) stays while either has a load
  set outputs {}
  foreach iterm [$driver getITerms] {
    set output [$iterm getNet]
    if {[$iterm isOutputSignal] && $output ne "NULL"} { lappend outputs $output }
  }
  set used 0
  foreach output $outputs {
    if {[llength [$output getBTerms]]} { set used 1 }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { set used 1 }
    }
  }
  if {$used} {
    dict set touched $net 1
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} { lappend queue $input }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched $output
    odb::dbNet_destroy $output
  }
  incr removed_cells
}
utl::info FLW 638 "ECO netlist: [dict get $counts logic] logic cells, [dict get $counts gate] clock gates and [dict get $counts register] registers added, [llength $eco_reconnect] pins moved, [llength $eco_removed] registers and $removed_cells cells without load removed"

# first places: each new cell goes to the mean of its nets, whose fixed
# pins stay where they are, a few rounds over, within the fence
proc clamp {value low high} { expr {min(max($value, $low), $high)} }
set fixed [dict create]
set places [dict create]
set start_x [expr {([$region_box xMin] + [$region_box xMax]) / 2}]
set start_y [expr {([$region_box yMin] + [$region_box yMax]) / 2}]
foreach inst $new_insts {
  dict set places $inst [list $start_x $start_y]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $fixed $net]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    set members {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getPlacementStatus] ne "NONE"} {
        lassign [centre $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      } else {
        lappend members $other_inst
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    dict set fixed $net [list $sum_x $sum_y $count $members]
  }
}
for {set round 0} {$round < 20} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set total_x 0.0
    set total_y 0.0
    set weight 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $fixed $net]} continue
      lassign [dict get $fixed $net] sum_x sum_y count members
      foreach member $members {
        if {$member ne $inst} {
          lassign [dict get $places $member] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        set total_x [expr {$total_x + $sum_x / double($count)}]
        set total_y [expr {$total_y + $sum_y / double($count)}]
        incr weight
      }
    }
    if {$weight} {
      dict set next $inst [list [expr {round($total_x / $weight)}] [expr {round($total_y / $weight)}]]
    } else {
      dict set next $inst [dict get $places $inst]
    }
  }
  set places $next
}
set margin [expr {2 * $dbu}]
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  set x [clamp [expr {$x - [$master getWidth] / 2}] [expr {[$region_box xMin] + $margin}] [expr {[$region_box xMax] - $margin - [$master getWidth]}]]
  set y [clamp [expr {$y - [$master getHeight] / 2}] [expr {[$region_box yMin] + $margin}] [expr {[$region_box yMax] - $margin - [$master getHeight]}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set places $inst [list $x $y]
}

# Each gated net is cut into groups of nearby registers, each behind a clock
# buffer at its centre, and the gate goes to the centre of its buffers.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}
proc place_at {inst x y} {
  global region_box margin
  set master [$inst getMaster]
  set x [clamp [expr {$x - [$master getWidth] / 2}] [expr {[$region_box xMin] + $margin}] [expr {[$region_box xMax] - $margin - [$master getWidth]}]]
  set y [clamp [expr {$y - [$master getHeight] / 2}] [expr {[$region_box yMin] + $margin}] [expr {[$region_box yMax] - $margin - [$master getHeight]}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y]
}
set buffer_master [$db findMaster $::env(ECO_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} { utl::error FLW 632 "no master $::env(ECO_CLOCK_BUFFER)" }
set clock_insts {}
set clock_nets {}
set buffer_count 0
foreach inst $new_insts {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads [concat [centre [$iterm getInst]] [list $iterm]] }
  }
  set prefix [regsub {[^.]*$} [$inst getName] ""]
  set buffers {}
  foreach members [split_loads $loads $::env(ECO_GATE_GROUP)] {
    incr buffer_count
    set buffer [odb::dbInst_create $block $buffer_master "${prefix}eco_clkbuf_$buffer_count"]
    set leaf [odb::dbNet_create $block "${prefix}eco_clknet_$buffer_count"]
    $leaf setSigType CLOCK
    $group addInst $buffer
    set sum_x 0
    set sum_y 0
    foreach load $members {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $leaf
    dict set places $buffer [place_at $buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend buffers $buffer
    lappend new_insts $buffer
    lappend clock_insts $buffer
    lappend clock_nets $leaf
  }
  set sum_x 0
  set sum_y 0
  foreach buffer $buffers {
    lassign [centre $buffer] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set places $inst [place_at $inst [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]]
  lappend clock_insts $inst
  lappend clock_nets $gated
  utl::info FLW 653 "[$inst getName]: [llength $loads] registers behind [llength $buffers] clock buffers"
}

# The new nets are buffered and sized before they are legalized, with the
# flow's slew margin, since the later repair judges them on estimates alone
# and let a select with 32 loads through (355 ps of slew, 60 ps of setup
# missed at sign-off). Every other cell and net is left as it is.
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
set_dont_use $::env(ECO_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set new_net_set [dict create]
foreach net [dict values $new_nets] { dict set new_net_set $net 1 }
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $places $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_net_set $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# repair may remove new cells (a copied inverter pair, for example)
set new_insts [lmap inst $new_insts {expr {[catch {$inst getName}] ? [continue] : $inst}}]
set places [dict filter $places script {inst place} {expr {![catch {$inst getName}]}}]
set added 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $places $inst]} {
    $group addInst $inst
    lappend new_insts $inst
    dict set places $inst [$inst getLocation]
    incr added
  }
}
foreach object $kept { $object setDoNotTouch 0 }
utl::info FLW 651 "repair of the new nets: $added buffers added"

set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $places $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set before $inst [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved_existing 0
dict for {inst location} $before {
  if {[$inst getLocation] ne $location} { incr moved_existing }
}
set total_move 0
set largest_move 0
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  lassign [$inst getLocation] legal_x legal_y
  set move [expr {abs($legal_x - $x) + abs($legal_y - $y)}]
  set total_move [expr {$total_move + $move}]
  set largest_move [expr {max($largest_move, $move)}]
}
utl::info FLW 639 [format "placement: %d new cells legalized, moved %.2f um on average and %.2f um at most; %d other cells moved" \
  [llength $new_insts] [expr {$total_move / double(max(1, [llength $new_insts])) / $dbu}] [expr {$largest_move / double($dbu)}] $moved_existing]

# The new loads of an existing signal move from its driver to the nearest
# net of its buffer tree of the same polarity, since repair has sized that
# tree for the loads it had (a reset with 37 new loads on the flop's own
# output missed setup by 91 ps). Hold buffers are passed over.
set trees [dict create]
proc buffer_tree {net} {
  set found [list [concat [centre [driver_of $net]] [list $net]]]
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current inverted]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match hold* [$inst getName]] || ![regexp {^(BUF|INV)} $master]} continue
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL"} {
          lappend queue $next $flip
          if {!$flip} { lappend found [concat [centre $inst] [list $next]] }
        }
      }
    }
  }
  return $found
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set new_net_set [dict create]
foreach net [dict values $new_nets] { dict set new_net_set $net 1 }
set retapped 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $new_net_set $net] || [$net getSigType] eq "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $places $driver]} continue
    if {![dict exists $trees $net]} { dict set trees $net [buffer_tree $net] }
    lassign [centre $inst] x y
    set tap [lindex [nearest [dict get $trees $net] $x $y] 2]
    if {$tap ne $net} {
      $iterm disconnect
      $iterm connect $tap
      dict set touched $net 1
      incr retapped
    }
  }
}
utl::info FLW 649 "$retapped inputs of new cells moved to the nearest net of their signal's buffer tree"

# clock and scan enable from the nearest leaf of the unit
proc parent_entries {entries} {
  set parents {}
  foreach entry $entries {
    lassign $entry x y net unit_gate
    set driver [driver_of $net]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set parent [[$driver findITerm A] getNet]
      if {$parent ne "NULL" && [driver_of $parent] ne ""} {
        lappend parents [concat [centre $driver] [list $parent $unit_gate]]
        continue
      }
    }
    lappend parents $entry
  }
  return $parents
}
set clock_branches_used [dict create]
set tap_loads [dict create]
# New registers clocked straight from the tree get leaf buffers of their own,
# one for each group, which tap the tree as the new gates do.
set direct [dict create]
set remaining {}
foreach item $deferred {
  lassign $item iterm reference
  if {[lindex $reference 0] eq "clock" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend direct [lindex $reference 1] [concat [centre [$iterm getInst]] [list $iterm]]
  } else {
    lappend remaining $item
  }
}
set leaf_buffers 0
dict for {clock loads} $direct {
  foreach members [split_loads $loads $::env(ECO_GATE_GROUP)] {
    incr buffer_count
    set prefix [regsub {[^.]*$} [[[lindex $members 0 2] getInst] getName] ""]
    set buffer [odb::dbInst_create $block $buffer_master "${prefix}eco_clkbuf_$buffer_count"]
    set leaf [odb::dbNet_create $block "${prefix}eco_clknet_$buffer_count"]
    $leaf setSigType CLOCK
    $group addInst $buffer
    set sum_x 0
    set sum_y 0
    foreach load $members {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
      [lindex $load 2] connect $leaf
    }
    [$buffer findITerm Y] connect $leaf
    dict set places $buffer [place_at $buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend new_insts $buffer
    lappend clock_insts $buffer
    lappend remaining [list [$buffer findITerm A] [list clock $clock]]
    dict set touched $leaf 1
    incr leaf_buffers
  }
}
set deferred $remaining
utl::info FLW 656 "[dict size $direct] clock branches of new registers without a gate take $leaf_buffers leaf buffers"

foreach item $deferred {
  lassign $item iterm reference
  lassign [centre [$iterm getInst]] x y
  if {[lindex $reference 0] eq "clock"} {
    # A new clock gate or leaf buffer taps the net above a leaf where the
    # gates of the unit sit, since the buffers behind it stand in for that
    # leaf's buffer, so its registers see the arrival of their neighbours.
    # Each tapped net takes a few of them at most.
    set entries [dict get $branches [lindex $reference 1]]
    if {[lsearch -exact $clock_insts [$iterm getInst]] >= 0} {
      set gates {}
      set open {}
      foreach entry [parent_entries $entries] {
        set taken [expr {[dict exists $tap_loads [lindex $entry 2]] ? [dict get $tap_loads [lindex $entry 2]] : 0}]
        if {$taken >= $::env(ECO_TAP_LOADS)} continue
        lappend open $entry
        if {[lindex $entry 3]} { lappend gates $entry }
      }
      if {[llength $gates]} {
        set entries $gates
      } elseif {[llength $open]} {
        set entries $open
      }
    }
    set entry [nearest $entries $x $y]
    dict incr tap_loads [lindex $entry 2]
    dict set clock_branches_used [lindex $entry 2] 1
  } else {
    set entry [nearest $enable_leaves $x $y]
  }
  set net [lindex $entry 2]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  dict set touched $net 1
}

# The new gates and clock buffers are sized up until the slew at their loads
# is within ECO_CLOCK_SLEW at the slow corner on the placement's estimate,
# since neither repair here judges clock nets.
proc worst_load_slew {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set worst 0.0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set resized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach inst $clock_insts {
    if {[worst_load_slew $inst] <= $::env(ECO_CLOCK_SLEW)} continue
    set sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? $::env(ECO_CLOCK_GATE_SIZES) : $::env(ECO_CLOCK_BUFFER_SIZES)}]
    set next [lindex $sizes [expr {[lsearch -exact $sizes [[$inst getMaster] getName]] + 1}]]
    if {$next eq ""} continue
    $inst swapMaster [$db findMaster $next]
    incr changed
  }
  if {!$changed} break
  incr resized $changed
  estimate_parasitics -placement
}
set worst_clock 0.0
foreach inst $clock_insts {
  set slew [worst_load_slew $inst]
  set worst_clock [expr {max($worst_clock, $slew)}]
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    utl::warn FLW 654 [format "%s (%s) keeps %.1f ps of slew at its loads" [$inst getName] [[$inst getMaster] getName] $slew]
  }
}
utl::info FLW 655 [format "new clock cells: %d, %d resized, worst slew at their loads %.1f ps (slow corner, placement estimate)" \
  [llength $clock_insts] $resized $worst_clock]
if {$resized || $leaf_buffers} {
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# New flops that share a clock net go into a chain together, as the stitch
# keeps them, so that only the first one takes a hop from another branch of
# the tree. Each group goes just ahead of the nearest flop of the unit whose
# chain has room, so the chain count and scan ports stay.
set anchors {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $chain_of $name] && [string match $unit_pattern $name]} {
    lappend anchors [concat [centre $inst] [list $inst]]
  }
}
set clock_groups [dict create]
foreach inst $new_registers {
  dict lappend clock_groups [[$inst findITerm CLK] getNet] [concat [centre $inst] [list $inst]]
}

# A chain takes at most ECO_CHAIN_ADD new flops, so that the top keeps its
# shift length; a larger group is cut into runs along x.
set groups {}
dict for {clock members} $clock_groups {
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $::env(ECO_CHAIN_ADD)} {
    lappend groups [lrange $members $first [expr {$first + $::env(ECO_CHAIN_ADD) - 1}]]
  }
}
set chains_touched [dict create]
foreach members $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set size [llength $members]
  set open {}
  foreach anchor $anchors {
    set chain [dict get $chain_of [[lindex $anchor 2] getName]]
    set added [expr {[dict exists $chains_touched $chain] ? [dict get $chains_touched $chain] : 0}]
    if {[dict get $chain_length $chain] + $size <= $::env(ECO_CHAIN_LIMIT) && $added + $size <= $::env(ECO_CHAIN_ADD)} {
      lappend open $anchor
    }
  }
  if {![llength $open]} { utl::error FLW 640 "no chain of the unit has room for $size new flops" }
  set anchor [lindex [nearest $open [expr {$sum_x / $size}] [expr {$sum_y / $size}]] 2]
  set chain [dict get $chain_of [$anchor getName]]
  set scan_input [$anchor findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  dict set touched $previous 1
  foreach member [lsort -integer -index 0 $members] {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    dict set chain_of [$inst getName] $chain
  }
  $scan_input connect $previous
  dict incr chain_length $chain $size
  dict incr chains_touched $chain $size
}

# traced again, every scan flop must sit in a chain within the limit
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set inst [chain_next $net]] ne ""} {
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[is_register $inst]} { incr flops }
}
if {$chained != $flops || [tcl::mathfunc::max {*}$lengths] > $::env(ECO_CHAIN_LIMIT)} {
  utl::error FLW 648 "scan: $chained of $flops flops in chains of up to [tcl::mathfunc::max {*}$lengths]"
}
utl::info FLW 641 "scan: [llength $new_registers] flops joined [dict size $chains_touched] chains ([join [lmap {chain added} $chains_touched {format "%d +%d" $chain $added}] ", "]); $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# every net on a new cell, or whose pins changed, is routed again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
  }
}
set rerouted 0
foreach net [dict keys $touched] {
  if {[catch {$net getName}]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
# the closure repair keeps the new clock cells as sized here
foreach inst $clock_insts { $inst setDoNotTouch 1 }

set stream [open $::env(ECO_TOUCHED) w]
foreach net [dict keys $touched] {
  if {![catch {$net getName} name]} { puts $stream $name }
}
close $stream
utl::info FLW 642 "[dict size $touched] nets touched, $rerouted of them lose their wires, [dict size $clock_branches_used] clock branches take new loads"
global_route -end_incremental

proc route_violations {report} {
  if {![file exists $report]} { return -1 }
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $stream
  return $count
}
if {[info exists ::env(ECO_DRC_BEFORE)]} {
  utl::info FLW 643 "router violations before the ECO: [route_violations $::env(ECO_DRC_BEFORE)]"
}
set calls [expr {[info exists ::env(ECO_ROUTE_CALLS)] ? $::env(ECO_ROUTE_CALLS) : 3}]
set count -1
for {set call 1} {$call <= $calls} {incr call} {
  detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set previous $count
  set count [route_violations $::env(ECO_DRC)]
  utl::info FLW 644 "ECO route call $call: $count violations"
  if {$count == 0 || ($previous >= 0 && $count >= $previous)} break
}
write_db $::env(DB_OUT)
