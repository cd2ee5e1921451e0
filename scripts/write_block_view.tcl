# Timing view of a final database at one corner

# Read the views of this corner alone
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Constrain the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Leave the port clocks' source latency out, which the model would add to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
puts "Wrote $::env(VIEW_LIB)"
