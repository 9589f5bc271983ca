set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_left [expr {$::env(SLICE_WIDTH) + 1.0}]
set spine_right [expr {$::env(SLICE_WIDTH) + $::env(SPINE_WIDTH) - 1.0}]

# pin groups from west to east
# The scan pins of each slice column sit on its own side, the streams in the
# middle beside the intake and the output packing, and the bus to the east of
# them beside the register block. A scan pin belongs to the slice whose pin
# its net reaches, and to the spine where it reaches none.
proc slice_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "prawn_slice" &&
        [regexp {(?:u_slice_|g_slice\\?\[)(\d)} [$inst getName] -> index]} {
      return $index
    }
  }
  return ""
}

set groups {west_scan in_stream control out_stream ahb east_scan}
foreach group $groups { set members($group) {} }
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match scan_in* $name] || [string match scan_out* $name]} {
    switch [slice_of $bterm] {
      0 - 2 { set group west_scan }
      1 - 3 { set group east_scan }
      default { set group control }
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

# tracks at the south edge, every second one of M5 and of M7
proc edge_slots {left right} {
  set slots {}
  foreach {layer offset pitch} {M5 0.012 0.048 M7 0.016 0.064} {
    set step [expr {2 * $pitch}]
    set x [expr {$offset + ceil(($left - $offset) / $step) * $step}]
    while {$x < $right} {
      lappend slots [list $x $layer]
      set x [expr {$x + $step}]
    }
  }
  return [lsort -real -index 0 $slots]
}

# each group gets a share of the edge by its pin count, and its pins spread
# evenly over the slots of its share in bus order
set total 0
foreach group $groups { incr total [llength $members($group)] }
set span [expr {$spine_right - $spine_left}]
set left $spine_left
foreach group $groups {
  set names [lsort -dictionary $members($group)]
  set right [expr {$left + $span * [llength $names] / double($total)}]
  set slots [edge_slots $left $right]
  if {[llength $names] > [llength $slots]} {
    error "pins: $group needs [llength $names] slots between $left and $right um, and has [llength $slots]"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {$index * [llength $slots] / [llength $names]}]] x layer
    set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.096] -pin_size [list $width 0.192]
    incr index
  }
  puts [format "pins: %-10s %4d pins in %4d slots from x %.2f to %.2f um" $group [llength $names] [llength $slots] $left $right]
  set left $right
}

# the place stage runs the pin placer again, which leaves fixed pins alone
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] { $pin setPlacementStatus FIRM }
}
