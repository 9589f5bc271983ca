set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_left [expr {$::env(SLICE_WIDTH) + 1.0}]
set spine_right [expr {$::env(SLICE_WIDTH) + $::env(SPINE_WIDTH) - 1.0}]

# pin groups from west to east
# The scan pins of each slice column sit on its own side, the streams in the
# middle beside the intake and the output packing, and the bus to the east of
# them beside the register block.
set spine_chains 24
set slice_chains 48
set groups {west_scan in_stream control out_stream ahb east_scan}
foreach group $groups { set members($group) {} }
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    if {$chain < $spine_chains} {
      set group control
    } elseif {[expr {($chain - $spine_chains) / $slice_chains}] in {0 2}} {
      set group west_scan
    } else {
      set group east_scan
    }
  } elseif {[string match in_* $name]} {
    set group in_stream
  } elseif {[string match out_* $name]} {
    set group out_stream
  } elseif {[string match ahb_* $name]} {
    set group ahb
  } else {
    set group control
  }
  lappend members($group) $name
}

# each group gets a share of the edge by its pin count
set total 0
foreach group $groups { incr total [llength $members($group)] }
set span [expr {$spine_right - $spine_left}]
set x $spine_left
foreach group $groups {
  set width [expr {$span * [llength $members($group)] / double($total)}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x [expr {$x + $width}]] \
    -pin_names [lsort -dictionary $members($group)]
  puts [format "pins: %-10s %4d pins from x %.2f to %.2f um" $group [llength $members($group)] $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}

# M5 and M7 only, two tracks apart
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 0
