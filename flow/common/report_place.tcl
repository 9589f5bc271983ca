foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set out $::env(REPORT_DIR)

report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -format end > $out/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
report_failing_paths -format tsv -max_count 400 -file $out/failing_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# congestion of a trial global route of a copy, with the flow's layers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set routable [check_routability -report_file $out/congestion.rpt]
puts "routable $routable"
