set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# the generate index in a name, with or without escaped brackets
proc index_of {name} {
  if {![regexp {(?:\[|_)(\d+)\\?\]?(?:\.[^.]*)*$} $name -> index]} { error "no index in $name" }
  return $index
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lmap entry [lsort -integer -index 0 [lmap name $found { list [index_of $name] $name }]] { lindex $entry 1 }]
}

proc place_fixed {block name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "macro: %-40s %-4s at %.3f %.3f" $name $orientation [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# slices
# Every slice turns its pin edge to the spine and its inner end to the centre.
set slices [instances_of $block prawn_slice]
if {[lmap name $slices { index_of $name }] ne {0 1 2 3}} { error "expected slices 0 to 3, found $slices" }
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set east_x [expr {$die_width - $slice_width}]
set north_y [expr {$die_height - $slice_height}]
foreach name $slices {x y orientation} [list 0 0 R0 $east_x 0 MY 0 $north_y MX $east_x $north_y R180] {
  place_fixed $block $name $x $y $orientation
}

# tile buffer
# Two columns at the spine's centre, back to back, so that the pins of the west
# column face the west slices and those of the east column the east slices.
# Origins sit on a 2.16 um grid, which holds rows and M4 tracks alike. The
# gaps between SRAMs hold rows, so that wires can cross the spine below M5.
set srams [instances_of $block fakeram7_64x256]
if {[llength $srams] != 11} { error "expected eleven tile-buffer SRAMs, found [llength $srams]" }
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set grid 2.16
set column_gap 1.08
set pitch [expr {max($::env(SRAM_PITCH), ceil(($sram_height + 0.5) / $grid) * $grid)}]
set centre_x [expr {$slice_width + $::env(SPINE_WIDTH) / 2.0}]
set west_x [expr {round(($centre_x - $column_gap / 2 - $sram_width) / 0.054) * 0.054}]
set east_x [expr {$west_x + $sram_width + $column_gap}]
set west {}
set east {}
foreach name $srams {
  if {[llength $west] <= [llength $east]} { lappend west $name } else { lappend east $name }
}
foreach column [list $west $east] x [list $west_x $east_x] orientation {R0 MY} {
  set height [expr {([llength $column] - 1) * $pitch + $sram_height}]
  set y [expr {round(($die_height - $height) / 2 / $grid) * $grid}]
  foreach name $column {
    place_fixed $block $name $x $y $orientation
    set y [expr {$y + $pitch}]
  }
}
