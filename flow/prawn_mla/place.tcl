# room beside the SRAM pins
# Every SRAM input needs a few hold buffers close to its pin, so a strip along
# each pin edge is held at half density. The strip starts 0.5 um outside the
# row halo to leave the end caps, which no blockage may cover.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip 6.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set right [expr {[$box xMin] / double($dbu) - 2.5}]
    set left [expr {$right - $strip}]
  } else {
    set left [expr {[$box xMax] / double($dbu) + 2.5}]
    set right [expr {$left + $strip}]
  }
  create_blockage -region [list $left $bottom $right $top] -max_density 50
}
