# Tile outline from the netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^sg13g2_dfrbp} [$master getName]]} {
    incr flop_count
  }
}

# Add the growth of the scan swap, since it comes after this step
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set flop_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan_growth [expr {$flop_count * ([$scan_master getWidth] - [$flop_master getWidth]) \
  * [$flop_master getHeight] / double($dbu * $dbu)}]

# Size the core at the target utilization, with room for the buffers that repair and the clock tree add
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $::env(TILE_REPAIR_GROWTH))}]
set core_area [expr {($placed_area + $macro_area) / $::env(TILE_UTILIZATION)}]

# Shape the core so that three tiles and two 40 um channels span a die of twice the height of two tiles and 100 um
set core_height [expr {(-120.0 + sqrt(14400.0 + 48.0 * $core_area)) / 8.0}]
set core_width [expr {(4.0 * $core_height + 120.0) / 3.0}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Place the core on the site grid inside the die
set margin_x [expr {ceil($::env(TILE_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(TILE_CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Keep a given die instead, as a speed grade does to stay inside the tier floorplan
if {[info exists ::env(TILE_DIE_SIZE)] && $::env(TILE_DIE_SIZE) ne ""} {
  lassign $::env(TILE_DIE_SIZE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
}
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Tile outline: cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2" \
  $cell_area $scan_growth $flop_count $macro_area]
puts [format "Tile outline: core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_width $core_height $die_width $die_height]
