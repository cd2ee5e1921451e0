# Port budgets on the built tree

# Read the constraints again, so that port delays count from the tree's mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the new budgets
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
