# hmg_top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Drop onto the tiles' TopMetal1 pins
define_pdn_grid -name tile -macro -cells hmg_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

# Cross the frame-buffer supply pins with Metal5
define_pdn_grid -name frame_buffer -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid frame_buffer -layer Metal5 -width 2.2 -pitch 10.0 -offset 5.0
add_pdn_connect -grid frame_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid frame_buffer -layers {Metal5 TopMetal1}
