# After global placement

# Stitch the scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
set block [ord::get_db_block]

# Buffer the inputs that the flow's port buffering skips
# The flow leaves inputs under case analysis (scan_en) unbuffered, and timing-driven placement then hangs a register straight on the port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer "input_buffer_$name"]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  place_beside_port $buffer $port
  puts "Port buffer: [$port getName] drove [llength $loads] pins"
}

# Keep repair off the wires between the ports and their buffers
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[regexp {^sg13g2_buf_} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "Port nets kept from repair: $kept"
global_connect
