# pin band
# The band along the south edge holds no rows, so that the wires of the
# south-edge pins can fan out and the grid needs no rails under its pin slot.
set block [ord::get_db_block]
set band_top [expr {round($::env(PIN_BAND_DEPTH) * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_top} { odb::dbRow_destroy $row }
}

# taps and end caps as the platform places them, with rows cut round the macros
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
