# Once the tree is built, the chains are stitched again with the leaves as
# the clock nets, so that a hop crosses from one leaf to another only at a
# group's end and needs no hold buffer elsewhere.
source [file join [file dirname [info script]] scan_stitch.tcl]

# buffers that placement's repair put on the former hops now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set loaded 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend outputs $net
      if {[llength [$net getBTerms]]} { set loaded 1 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { set loaded 1 }
      }
    }
    if {$loaded} continue
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    incr removed
    set found 1
  }
}
utl::info FLW 406 "scan: $removed buffers of the former hops removed"
