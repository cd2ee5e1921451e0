# Shift hold repair on the built tree

# Load both corners and the tree
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_SHIFT_ODB)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl

# Time scan shift, where both trees run on scan_clk
# The flow repairs against the short-range constraints alone, so paths between the core and readout trees,
# which are crossings in the functional modes, first meet a common clock here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Shift hold: worst hold slack before repair [sta::format_time [sta::worst_slack_cmd min] 3] ns"

# Pad the paths that miss hold in shift
repair_timing -hold -hold_margin 0.05
puts "Shift hold: worst hold slack after repair [sta::format_time [sta::worst_slack_cmd min] 3] ns"
puts "Shift hold: worst setup slack after repair [sta::format_time [sta::worst_slack_cmd max] 3] ns"

# Legalize the new cells and save the tree
detailed_placement
check_placement -verbose
write_db $::env(TOP_SHIFT_ODB)
