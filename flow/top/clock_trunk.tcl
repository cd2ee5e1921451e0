# Core clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inverter [[ord::get_db] findMaster $::env(TOP_TRUNK_CELL)]

# Name the roots of the trees that the tree builder takes over
set core_root [[[$block findInst u_clk.u_mux_core_test.u_or] findITerm X] getNet]
[[[$block findInst u_clk.u_mux_range.u_or] findITerm X] getNet] rename clk_range_root
[[[$block findInst u_clk.u_mux_rd_test.u_or] findITerm X] getNet] rename clk_read_root

# Find the junction, channel B and the spine from the tiles
foreach index {0 1 2 3} {
  set box($index) [[$block findInst u_tile$index] getBBox]
}
set junction_x [expr {([$box(0) xMax] + [$box(1) xMin]) / 2}]
set channel_b_x [expr {([$box(1) xMax] + [$box(2) xMin]) / 2}]
set spine_y [expr {([$box(1) yMax] + [$box(3) yMin]) / 2}]

# Put the tap on the spine midway between the junction and channel B, so T2's clock pin is as far from it as the others
set tap_x [expr {($junction_x + $channel_b_x) / 2}]
lassign [[$block findInst u_clk.u_mux_core_test.u_or] getLocation] root_x root_y
set down [expr {abs($root_y - $spine_y)}]
set length [expr {$down + abs($tap_x - $root_x)}]

# Space matched inverter pairs evenly from the mux down the left edge and along the spine to the tap
set step [expr {round($::env(TOP_TRUNK_STEP) * $dbu)}]
set stages [expr {2 * max(1, round($length / (2.0 * $step)))}]
set pitch [expr {$length / double($stages - 1)}]
set previous $core_root
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set distance [expr {round($stage * $pitch)}]
  if {$distance <= $down} {
    set x $root_x
    set y [expr {$root_y > $spine_y ? $root_y - $distance : $root_y + $distance}]
  } else {
    set x [expr {$root_x + ($tap_x > $root_x ? 1 : -1) * ($distance - $down)}]
    set y $spine_y
  }
  set inst [odb::dbInst_create $block $inverter "clk_trunk_inv_$stage"]
  set net [odb::dbNet_create $block [expr {$stage == $stages - 1 ? "clk_core_tap" : "clk_trunk_$stage"}]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $previous
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend trunk $inst
  set previous $net
}

# Move every sink of the core root to the tap
foreach iterm [$core_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst getName] eq "clk_trunk_inv_0"} {
    continue
  }
  $iterm disconnect
  $iterm connect $previous
}
puts "Clock trunk: $stages inverters of [$inverter getName], [format %.0f [expr {$length / double($dbu)}]] um from the core mux to the tap at ([format %.1f [expr {$tap_x / double($dbu)}]], [format %.1f [expr {$spine_y / double($dbu)}]])"

# Legalize the trunk and hold it while the tree below the tap is built
global_connect
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
