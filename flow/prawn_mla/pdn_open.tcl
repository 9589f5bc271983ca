# open the pin slot again
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M5 M7}} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 2} { error "expected the two pin-slot obstructions, removed $removed" }
