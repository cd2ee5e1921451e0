# Tile timing of a saved stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Load the slow corner only
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TILE_ODB)
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
if {[info exists ::env(TILE_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Report the mode
puts "Timing of $::env(TILE_ODB) under [file tail $::env(TILE_SDC)]"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -group_path_count 2 -through [get_pins -hierarchical *u_macro/A_DOUT*] -digits 3
