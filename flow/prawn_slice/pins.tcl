# Every pin sits on the east edge on M4, which the top's channel faces in R0.
# The broadcast, query and clock pins take the half of the edge that
# BROADCAST_PINS names, beside the score and value arrays that read them, and
# the window, output, status, reset and scan pins the other half, beside the
# banks, the finalize unit and the softmax unit.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set half [expr {$die_top / 2.0}]

set track_offset 0.012
set track_pitch 0.048
set pin_length 0.144
set pin_width 0.024

proc bus_pins {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        set base $name
        set bit 0
        regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
        lappend found [list $base $bit $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

set inner [bus_pins $block {bv_* bk_* clk ql_*}]
set outer [bus_pins $block {cfg_* ho_* st_* wake rst_n scan_en scan_in* scan_out*}]

set placed [concat $inner $outer]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    utl::error FLW 101 "pin [$bterm getName] belongs to no pin group"
  }
}

# pins spread over their half, from the top of each half down, on whole tracks
proc place_group {names top bottom} {
  upvar track_offset offset track_pitch pitch pin_length length pin_width width die_right right
  set count [llength $names]
  set tracks [expr {int(floor(($top - $bottom) / $pitch))}]
  set step [expr {max(1, $tracks / ($count + 1))}]
  if {$count * $step > $tracks} {
    utl::error FLW 102 "$count pins do not fit between $bottom and $top um"
  }
  set first [expr {int(ceil(($top - $offset) / $pitch)) - $step}]
  set index 0
  foreach name $names {
    set y [expr {$offset + ($first - $index * $step) * $pitch}]
    place_pin -pin_name $name -layer M4 -location [list [expr {$right - $length / 2.0}] $y] \
      -pin_size [list $length $width]
    incr index
  }
}

if {$::env(BROADCAST_PINS) eq "south"} {
  # With SOFTMAX_PIN_KEEPOUT the north group stays beside the bank row and
  # the gap under it, so that no pin faces the softmax fence.
  set north_bottom [expr {$half + 1.0}]
  if {[info exists ::env(SOFTMAX_PIN_KEEPOUT)] && $::env(SOFTMAX_PIN_KEEPOUT)} {
    set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
    set north_bottom [expr {$core_top - 33.6 - $::env(SOFTMAX_FENCE_GAP) + 1.0}]
  }
  place_group $outer [expr {$die_top - 2.0}] $north_bottom
  place_group $inner [expr {$half - 1.0}] 2.0
} else {
  place_group $inner [expr {$die_top - 2.0}] [expr {$half + 1.0}]
  place_group $outer [expr {$half - 1.0}] 2.0
}
