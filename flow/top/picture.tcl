# hmg_top layout picture

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Show cells, macros and pins without nets
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
# Route globally and show the congestion map on request
if {[info exists ::env(TOP_CONGESTION)]} {
  source [file join [file dirname [info script]] fastroute.tcl]
  global_route -allow_congestion
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}
save_image -resolution 2.0 $::env(TOP_PICTURE)
puts "picture: wrote $::env(TOP_PICTURE)"
