# Tile macros, halos and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the histogram SRAMs by pixel
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_hist([0-3])\W+u_ram\W+u_macro$} [$inst getName] -> pixel]} {
    dict set srams $pixel $inst
  }
}
if {[dict size $srams] != 4} {
  utl::error FLW 901 "Expected four histogram SRAMs, found [dict size $srams]"
}
set master [[dict get $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Put the SRAM block against the east edge, two rows facing across the channel
set east_x [expr {$core_x0 + floor(($core_x1 - $sram_width - 1.0 - $core_x0) / $site_width) * $site_width}]
set west_x [expr {$core_x0 + floor(($east_x - 2 * $halo_x - $sram_width - $core_x0) / $site_width) * $site_width}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set channel $::env(TILE_SRAM_CHANNEL)
set lower_y [expr {$core_y0 + floor(($middle_y - $channel / 2.0 - $sram_height - $core_y0) / $row_height) * $row_height}]
set upper_y [expr {$core_y0 + ceil(($lower_y + $sram_height + $channel - $core_y0) / $row_height) * $row_height}]

# Mirror the lower row so that both rows have their pins in the channel
set places [dict create \
  0 [list $west_x $lower_y MX] \
  1 [list $east_x $lower_y MX] \
  2 [list $west_x $upper_y R0] \
  3 [list $east_x $upper_y R0]]
dict for {pixel place} $places {
  lassign $place x y orientation
  set inst [dict get $srams $pixel]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "SRAM of pixel %d at %.2f %.2f %s" $pixel $x $y $orientation]
}

# Keep the placer out of the gap between the two SRAMs of a row
foreach y [list $lower_y $upper_y] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($west_x + $sram_width) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round(($y + $sram_height) * $dbu)}]]
  $blockage setSoft
}

# Constrain the pins to the west edge
set die [$block getDieArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set lanes {}
for {set pixel 0} {$pixel < 4} {incr pixel} {
  lappend lanes "ts_valid\[$pixel\]"
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend lanes "ts_bin\[[expr {8 * $pixel + $bit}]\]"
  }
}
set interface {}
foreach name {frm_start frm_end frm_discard cfg_valid} {
  lappend interface $name
}
for {set bit 0} {$bit < 4} {incr bit} { lappend interface "cfg_addr\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend interface "cfg_data\[$bit\]" }
lappend interface "tile_id\[0\]" "tile_id\[1\]" rst_n clk lst_credit lst_valid lst_end
for {set bit 0} {$bit < 8} {incr bit} { lappend interface "lst_bin\[$bit\]" }
for {set bit 0} {$bit < 18} {incr bit} { lappend interface "lst_count\[$bit\]" }
lappend interface scan_en "scan_in\[0\]" "scan_in\[1\]" "scan_out\[0\]" "scan_out\[1\]"

# Timestamps at the south end, the rest at the north end
set lane_span [expr {[llength $lanes] * 4 * 0.42}]
set interface_span [expr {[llength $interface] * 4 * 0.42}]
set south_y0 [expr {$core_y0 + 10.0}]
set north_y1 [expr {$die_y1 - $core_y0 - 10.0}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $south_y0 [expr {$south_y0 + $lane_span}]] \
  -pin_names $lanes -group -order
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$north_y1 - $interface_span}] $north_y1] \
  -pin_names $interface -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 -min_distance_in_tracks
