set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(SLICE_LIB_SS)
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $platform/setRC.tcl

# the platform gives M8 and M9 no resistance; these are the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# power by the drop rule: 4 mW for each tile-buffer SRAM, and the slice's
# figure from its own run, or an assumed one before that run exists
set_power_activity -global -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power 0.004 }
    prawn_slice { set_pdnsim_inst_power -inst [$inst getName] -power $::env(SLICE_POWER_W) }
  }
}
report_power > $::env(REPORT_DIR)/power.txt

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(REPORT_DIR)/$net.vsrc -enable_em \
    -voltage_file $::env(REPORT_DIR)/$net.voltage.csv
}
