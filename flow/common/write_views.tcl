foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# a routed database is read with the flow's extraction of its layout
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# A view of a database with its clock tree carries the tree's insertion
# delay, which the top must balance against.
if {$::env(VIEW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB_OUT)
if {[info exists ::env(VIEW_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
}
