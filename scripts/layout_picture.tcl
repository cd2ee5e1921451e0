# Layout picture from DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_def $::env(TILE_DEF)

# Hide fill and the power grid's vias to keep the picture readable
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
set width 1600
if {[info exists ::env(TILE_PICTURE_WIDTH)]} {
  set width $::env(TILE_PICTURE_WIDTH)
}
save_image -width $width $::env(TILE_PICTURE)
puts "Wrote $::env(TILE_PICTURE)"
