# macro clock pins onto the nearest leaf of the register tree on their own clock net
set block [ord::get_db_block]
# leaves of the tree below a net, through the buffers that the tree builder added
proc leaf_nets {block root} {
  set found {}
  set queue [list [$block findNet $root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK" && [string match *DF* $master]} {
        incr sinks
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
      }
    }
    if {$sinks} {
      set location {0 0}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set location [[$iterm getInst] getLocation] }
      }
      lappend found [list $net $location]
    }
  }
  return $found
}

# the net below the tree's first buffer, the earliest point of the tree
proc trunk_net {block root} {
  set net [$block findNet $root]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
      }
    }
  }
  return $net
}

# A hardened block brings its own tree, whose insertion delay its timing
# view gives, so its clock pin joins the trunk rather than a leaf.
set ::hard_block_clock_pins {}
set ::macro_clock_buffers 0
set ::macro_clock_cell [expr {[info exists ::env(MACRO_CLOCK_CELL)] ? $::env(MACRO_CLOCK_CELL) : "BUFx6f_ASAP7_75t_R"}]
set ::macro_clock_feeds 0
set ::macro_clock_reach [expr {[info exists ::env(MACRO_CLOCK_REACH)] ? $::env(MACRO_CLOCK_REACH) : 1e9}]
set hard_blocks [expr {[info exists ::env(HARD_BLOCKS)] ? $::env(HARD_BLOCKS) : {}}]

set leaves {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {[[$inst getMaster] getName] in $hard_blocks} {
    if {[info exists ::env(LEVEL_POST_CTS_TCL)]} {
      # the level's own scripts below give the block a buffered branch
      lappend ::hard_block_clock_pins $entry
      $iterm connect [$block findNet $net_name]
    } else {
      $iterm connect [trunk_net $block $net_name]
    }
    continue
  }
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
      set best_location $location
    }
  }
  if {$best eq ""} {
    set best [$block findNet $net_name]
    unset -nocomplain best_location
  }
  # Fed from the net above the leaf, the macro's own buffer stands level
  # with the leaf's driver, and the macro is clocked with the registers
  # rather than a buffer delay after them.
  if {[info exists ::env(MACRO_CLOCK_ABOVE_LEAF)] && $::env(MACRO_CLOCK_ABOVE_LEAF) && $best ne [$block findNet $net_name]} {
    foreach driver [$best getITerms] {
      if {![$driver isOutputSignal]} continue
      set driver_inst [$driver getInst]
      if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
      foreach input [$driver_inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set best [$input getNet] }
      }
    }
  }
  $iterm connect $best
  # The leaf's own driver is sized for its registers, and the macro may lie
  # tens of micrometres away: a buffer beside the macro's clock pin drives it.
  set macro_box [$inst getBBox]
  set px [expr {double($x) / [$block getDbUnitsPerMicron]}]
  set py [expr {double($y) / [$block getDbUnitsPerMicron]}]
  set left [expr {[$macro_box xMin] / double([$block getDbUnitsPerMicron])}]
  set right [expr {[$macro_box xMax] / double([$block getDbUnitsPerMicron])}]
  set bottom [expr {[$macro_box yMin] / double([$block getDbUnitsPerMicron])}]
  set top [expr {[$macro_box yMax] / double([$block getDbUnitsPerMicron])}]
  set gaps [list [expr {$px - $left}] [expr {$right - $px}] [expr {$py - $bottom}] [expr {$top - $py}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  set bx [lindex [list [expr {$left - 2.0}] [expr {$right + 2.0}] $px $px] $side]
  set by [lindex [list $py $py [expr {$bottom - 2.0}] [expr {$top + 2.0}]] $side]
  set macro_buffer [insert_buffer -buffer_cell $::macro_clock_cell -load_pins [get_pins "$inst_name/$pin_name"] \
    -location [list $bx $by] -buffer_name "macro_clkbuf_[incr ::macro_clock_buffers]" -net_name "macro_clknet_$::macro_clock_buffers"]
  # Where the nearest leaf lies far off, the wire to the macro would slow the
  # leaf's own registers: a second buffer beside the leaf's driver takes it.
  if {$best_distance > $::macro_clock_reach * [$block getDbUnitsPerMicron] && [info exists best_location]} {
    lassign $best_location lx ly
    set dbu [$block getDbUnitsPerMicron]
    # the tool may add a suffix to the names given, so the buffer is taken by its handle
    set feed [insert_buffer -buffer_cell $::macro_clock_cell -load_pins [get_pins "[get_full_name $macro_buffer]/A"] \
      -location [list [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]] \
      -buffer_name "macro_clkfeed_$::macro_clock_buffers" -net_name "macro_clkfeednet_$::macro_clock_buffers"]
    # timing repair would take the feed out again as a buffer in series
    set_dont_touch $feed
    incr ::macro_clock_feeds
  }
}
utl::info FLW 522 "$::macro_clock_buffers macro clock buffers, $::macro_clock_feeds of them fed from beside a far leaf"

if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
# the level's own steps: branches to hardened blocks, port buffers
if {[info exists ::env(LEVEL_POST_CTS_TCL)]} {
  foreach script $::env(LEVEL_POST_CTS_TCL) {
    source $script
  }
}
repair_timing_helper
detailed_placement
