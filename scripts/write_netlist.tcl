# Stage database to Verilog

read_db $::env(LAYOUT_ODB)

# Leave out fill, decap, antenna and tap cells, which carry no logic
# Keep the antenna diodes when LAYOUT_KEEP_DIODES is set, so that the netlist matches the extracted parasitics.
set pattern {^sg13g2_(fill|decap|antennanp|tap)}
if {[info exists ::env(LAYOUT_KEEP_DIODES)]} {
  set pattern {^sg13g2_(fill|decap|tap)}
}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp $pattern [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
puts "Wrote $::env(LAYOUT_NETLIST)"
