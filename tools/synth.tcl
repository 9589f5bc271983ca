# gatesyn script for one level; the make include passes the settings in the environment
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# slow corner, flops and clock gates from the first library set
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# design rules for sign-off's register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4

# Every module keeps its cells' names, with logic optimised across the
# borders, so that the placement's fences and reports find a unit's gates.
set_keep_hierarchy -all -across
foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy $module
}

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $parameter }
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
# a late derate of its own on the cells, for room that placement takes
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v

# clock gate and register hints for the equivalence check, stages included
write_hints $out_dir/hints
