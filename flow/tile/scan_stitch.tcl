# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(TILE_CHAINS)
set band [expr {round(40.0 * $dbu)}]

# Order the scan flops in a serpentine of 40 um bands
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq_[12]$} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
puts "Scan stitch: $count flops in $chains chains"

# Put a port buffer just inside the core next to its pin
set port_buffer [[ord::get_db] findMaster sg13g2_buf_1]
proc place_beside_port {buffer port} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$port getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Tie the lockup latches' reset high
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_tie_net]
[$tie findITerm L_HI] connect $tie_net

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]

  # Start the chain at a buffer beside its scan input
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net == "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous
  place_beside_port $buffer $port

  # Link each flop's input to the output before it
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 2]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # End in a lockup latch on the last flop's clock, open while it is low
  set last_flop [lindex $flops $last 2]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect $tie_net
  set latch_net [odb::dbNet_create $block "scan_lockup_out_$chain"]
  [$latch findITerm Q] connect $latch_net
  $latch setLocation {*}[$last_flop getLocation]
  $latch setPlacementStatus PLACED
  if {$chain == 0} {
    $tie setLocation {*}[$last_flop getLocation]
    $tie setPlacementStatus PLACED
  }

  # Replace the tie cell that held the scan output low, keeping any port buffer
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set net [$sink getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 902 "scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[regexp {tielo|tiehi} [[$driver_inst getMaster] getName]]} {
      break
    }
    set sink [$driver_inst findITerm A]
    set net [$sink getNet]
  }
  $sink disconnect
  $sink connect $latch_net
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
  }

  # Drive the scan output through a port buffer if it has none
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] == $latch_net} {
    $port disconnect
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $latch_net
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm X] connect $port_net
    $port connect $port_net
    place_beside_port $buffer $port
  }
  puts "Scan stitch: chain $chain from scan_in\[$chain\] through [expr {$last - $first + 1}] flops to scan_out\[$chain\]"
}

# Connect the supplies of the new cells
global_connect
