# Connectivity of a netlist or a layout, one line an object

if {[info exists ::env(ECO_DUMP_ODB)]} {
  read_db $::env(ECO_DUMP_ODB)
} else {
  foreach lef $::env(ECO_DUMP_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(ECO_DUMP_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(ECO_DUMP_NETLIST)
  link_design hmg_top
}

set block [ord::get_db_block]
set out [open $::env(ECO_DUMP_OUT) w]

# Write ports, then every cell with its place and pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out [join [list B [$bterm getName] $name [$bterm getIoType]] "\t"]
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  puts $out [join [list I [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus] \
    [$master getWidth] [$master getHeight] [$inst isDoNotTouch]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName] [[$iterm getMTerm] getIoType]] "\t"]
  }
}
close $out
puts "Dumped [llength [$block getInsts]] cells to $::env(ECO_DUMP_OUT)"
