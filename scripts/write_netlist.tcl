# Stage database to Verilog

read_db $::env(LAYOUT_ODB)

# Leave out fill, decap, antenna and tap cells, which carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antennanp|tap)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
puts "Wrote $::env(LAYOUT_NETLIST)"
