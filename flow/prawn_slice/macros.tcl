# Positions are for R0 (pins east, inner end north); the top mirrors the whole slice.
# No macro is turned by 90 degrees, since the M4 pins would then cross the layer's direction.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

set query_store [macros_of $block fakeram7_64x256]
set banks [macros_of $block fakeregfile_128x64]
if {[llength $query_store] != 4 || [llength $banks] != 8} {
  utl::error FLW 201 "expected 4 query store SRAMs and 8 bank register files, found [llength $query_store] and [llength $banks]"
}
set sram_width 33.25
set sram_height 46.8
set bank_width 8.36
set bank_height 33.6

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# query store on the west edge, pins facing the score array
set channel 10.0
if {$cell_area >= 7600.0} {
  set gap [expr {($core_top - $core_bottom - 4 * $sram_height) / 3.0}]
  set index 0
  foreach name $query_store {
    place_macro -macro_name $name -orientation MY \
      -location [list $core_left [expr {$core_bottom + $index * ($sram_height + $gap)}]]
    incr index
  }
  set row_left [expr {$core_left + $sram_width + $channel}]
} else {
  # two columns of two at the outer corner, for a core too short for four in a column
  set index 0
  foreach name $query_store {
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    place_macro -macro_name $name -orientation MY \
      -location [list [expr {$core_left + $column * ($sram_width + $channel)}] \
                   [expr {$core_bottom + $row * ($sram_height + $channel)}]]
    incr index
  }
  set row_left $core_left
}

# accumulator banks in a row on the north edge, in pairs whose pins face a shared channel
set row_right [expr {$core_right - $channel}]
set pair_gap 2.0
set pair_channel [expr {($row_right - $row_left - 3 * $pair_gap) / 4.0 - 2 * $bank_width}]
if {$pair_channel < 6.0} {
  utl::error FLW 202 "the bank row leaves [format %.1f $pair_channel] um between facing banks"
}
set bank_bottom [expr {$core_top - $bank_height}]

# The banks' M4 pins are 24 nm squares with the supply bars 24 nm inside
# them. A via dropped from an M5 track that crosses a pin reaches the bars,
# so each bank is moved right by less than one track pitch until its pin
# column lies halfway between two M5 tracks, and the router comes in from
# the channel.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
proc bank_on_grid {left pin_offset origin pitch dbu} {
  set pin_center [expr {round($left * $dbu) + $pin_offset}]
  set shift [expr {($origin + $pitch / 2 - $pin_center) % $pitch}]
  return [expr {(round($left * $dbu) + $shift) / double($dbu)}]
}
set pin_half [expr {round(0.012 * $dbu)}]
set mirrored_pin [expr {round(($bank_width - 0.012) * $dbu)}]

set index 0
foreach name $banks {
  set pair [expr {$index / 2}]
  set pair_left [expr {$row_left + $pair * (2 * $bank_width + $pair_channel + $pair_gap)}]
  if {$index % 2 == 0} {
    set left [bank_on_grid $pair_left $mirrored_pin $m5_origin $m5_pitch $dbu]
    place_macro -macro_name $name -orientation MY -location [list $left $bank_bottom]
  } else {
    set left [bank_on_grid [expr {$pair_left + $bank_width + $pair_channel}] $pin_half $m5_origin $m5_pitch $dbu]
    place_macro -macro_name $name -orientation R0 -location [list $left $bank_bottom]
  }
  incr index
}

foreach name [concat $query_store $banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

# The softmax unit has a fence under one end of the bank row, sized for 60%
# density so that the late change finds room. It talks to few other units,
# so it is kept out of the way of the merge, which trades wide words with the
# value array below it and with the banks above it. A partial blockage over
# it would do the same for global placement, but the detailed placer takes it
# as a hard one and then fails on every fenced cell. The gap above the fence
# keeps the logic that reads and writes the banks beside their pins.
set softmax_pattern "u_attend?u_softmax?*"
set softmax_area 0.0
set softmax {}
foreach inst [$block getInsts] {
  if {[string match $softmax_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend softmax $inst
    set master [$inst getMaster]
    set softmax_area [expr {$softmax_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {![llength $softmax]} {
  utl::error FLW 203 "no instance matches $softmax_pattern"
}
set softmax_density $::env(SOFTMAX_FENCE_DENSITY)
set region_width $::env(SOFTMAX_FENCE_WIDTH)
if {$::env(SOFTMAX_FENCE_SIDE) in {row south}} {
  set region_left $row_left
  set region_right [expr {$core_right - $::env(SOFTMAX_FENCE_EAST_GAP)}]
  set region_width [expr {$row_right - $row_left}]
} elseif {$::env(SOFTMAX_FENCE_SIDE) eq "east"} {
  set region_right $core_right
  set region_left [expr {$region_right - $region_width}]
} else {
  set region_left $row_left
  set region_right [expr {$region_left + $region_width}]
}
set region_height [expr {$softmax_area / ($softmax_density * $region_width) + 2.0}]
if {$::env(SOFTMAX_FENCE_SIDE) eq "south"} {
  set region_bottom $core_bottom
  set region_top [expr {$region_bottom + $region_height}]
} else {
  set region_top [expr {$bank_bottom - $::env(SOFTMAX_FENCE_GAP)}]
  set region_bottom [expr {$region_top - $region_height}]
}
set region [odb::dbRegion_create $block softmax]
odb::dbBox_create $region [expr {round($region_left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
  [expr {round($region_right * $dbu)}] [expr {round($region_top * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region softmax]
foreach inst $softmax {
  $group addInst $inst
}
# The strip between the fence and the pin edge is kept free of cells, so
# that the wires between the banks and the arrays spread over the fence
# instead of crowding the cells there.
if {[info exists ::env(SOFTMAX_STRIP_BLOCKAGE)] && $::env(SOFTMAX_STRIP_BLOCKAGE) && $region_right < $core_right} {
  # the row-end cells at the core edge stay outside it
  odb::dbBlockage_create $block [expr {round($region_right * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round(($core_right - 1.0) * $dbu)}] [expr {round($region_top * $dbu)}]
}
utl::info FLW 204 "softmax: [llength $softmax] cells, [format %.0f $softmax_area] um2, region [format %.1f $region_width] x [format %.1f $region_height] um"
