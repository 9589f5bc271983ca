# flat timing of the top with every slice instance read as its own netlist
# and parasitics; FLAT_* come from tools/checks.mk
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design prawn_mla
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_SLICE_SPEF)
}
# Port budgets follow the built tree: the constraints take the mean clock
# arrival at the registers, so they are read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(FLAT_OUT)/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(FLAT_OUT)/hold_paths.txt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
