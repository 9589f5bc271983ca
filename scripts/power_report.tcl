# power of activity windows on a placed or routed level
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# parasitics: extracted when given, else estimated from placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
}
if {[info exists ::env(POWER_PROPAGATED)] && $::env(POWER_PROPAGATED) eq "1"} {
  set_propagated_clock [all_clocks]
}

# POWER_SAIFS holds one "label scope file" triple a window. Every SAIF
# names each pin of the same netlist, so each read replaces the last one's
# activity on every annotated pin.
if {[info exists ::env(POWER_SAIFS)] && $::env(POWER_SAIFS) ne ""} {
  set windows $::env(POWER_SAIFS)
} else {
  set windows [list [list all $::env(POWER_SCOPE) $::env(POWER_SAIF)]]
}
foreach window $windows {
  lassign $window label scope saif
  puts "POWER window $label"
  read_saif -scope $scope $saif
  report_activity_annotation
  report_power -digits 6
}
puts "POWER end"
