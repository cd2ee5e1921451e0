# Final netlist for timing

# Read the views of one corner
foreach lib $::env(NETLIST_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_VERILOG)
link_design $::env(NETLIST_TOP)

# Read the parasitics, already scaled to the corner
read_spef $::env(NETLIST_SPEF)
puts "Loaded $::env(NETLIST_VERILOG) with [file tail $::env(NETLIST_SPEF)]"
