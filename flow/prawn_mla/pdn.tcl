# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pin slot
# The south-edge pins stand on M5 and M7 in a band along the spine's south end.
# Obstructions keep the M5 and M7 straps out of that band while the grid is
# built, and pdn_open.tcl removes them afterwards so that the router can reach
# the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set band_left [expr {round($::env(SLICE_WIDTH) * $dbu)}]
set band_right [expr {round(($::env(SLICE_WIDTH) + $::env(SPINE_WIDTH)) * $dbu)}]
# the slot ends 1.08 um short of the rows, so that their first rails keep their vias
set band_top [expr {round(($::env(PIN_BAND_DEPTH) - 1.08) * $dbu)}]
foreach layer {M5 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $band_left 0 $band_right $band_top
}

# spine rails and straps, and the upper layers over the whole die
# The slices' obstructions keep M5 and M6 off them, so those straps stay in the
# spine. M7 lands on the slices' M6 supply pins and on the spine's M6 straps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the stock vias stand 34 nm apart on V6, and the deck wants 45
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# the stock V8 arrays break the spacing of the GDS
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tile-buffer SRAMs, M4 supply pins under the spine's M5 straps
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -orient {R0 MY MX R180}
add_pdn_connect -grid sram -layers {M4 M5}

# slices, M6 supply pins under the M7 straps
define_pdn_grid -name slice -macro -cells prawn_slice -voltage_domains CORE \
  -orient {R0 MY MX R180}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
