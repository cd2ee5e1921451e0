# hmg_top pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc tile_box {index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst u_tile$index] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc lane {index} {
  return [concat [list "ts_valid\[$index\]"] [bus ts_bin [expr {8 * $index}] [expr {8 * $index + 7}]]]
}

# Left edge, from the north corner down the top region
set left_groups [list \
  [list 6.72 [concat rd_clk rd_rst_n rd_ready rd_valid [bus rd_data 0 31]]] \
  [list 6.72 [concat scan_clk scan_mode scan_en [bus scan_in 0 9] [bus scan_out 0 9]]] \
  [list 13.44 {hclk_a hclk_b range_sel rst_n}] \
  [list 6.72 [concat fs_valid [bus fs_data 0 15]]]]
set group_gap 26.88
set arm_bottom [lindex [tile_box 3] 1]
set y [expr {floor(($die_top - $::env(TOP_MARGIN) - 20.0) / 0.48) * 0.48}]
foreach group $left_groups {
  lassign $group pitch names
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  set y [expr {$y - $group_gap}]
}
if {$y < $arm_bottom} {
  utl::error FLW 10 "left-edge pins run below the top region to $y"
}
puts "floorplan: left-edge pins from $die_top down to [format %.2f $y]"

# Bottom edge, timestamps at the channel mouths
set lane_pitch 0.84
set channel_a [expr {([lindex [tile_box 0] 2] + [lindex [tile_box 1] 0]) / 2.0}]
set channel_b [expr {([lindex [tile_box 1] 2] + [lindex [tile_box 2] 0]) / 2.0}]
foreach mouth [list [list $channel_a {0 1 2 3 12 13 14 15 4 5 6 7}] [list $channel_b {8 9 10 11}]] {
  lassign $mouth center lanes
  set names [concat {*}[lmap index $lanes {lane $index}]]
  set x [expr {round(($center - [llength $names] * $lane_pitch / 2.0) / 0.42) * 0.42}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $lane_pitch}]
  }
  puts "floorplan: lanes $lanes at the mouth near x = [format %.2f $center]"
}

# Fix every pin
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
