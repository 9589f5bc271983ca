set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(SLICE_LIB_SS)
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $platform/setRC.tcl
set out $::env(REPORT_DIR)
file mkdir $out

# timing on placement wires, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.txt
report_worst_slack -max -digits 1 > $out/summary.txt
report_tns -digits 1 >> $out/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area >> $out/summary.txt

# congestion from a global route
set_routing_layers -signal M2-M7
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
report_design_area >> $out/summary.txt
