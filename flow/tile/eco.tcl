# Tile timing ECO on the routed database

# Load both corners, then the routed tile
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Read sign-off's parasitics of each corner, or else the project's own extraction
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef [file join $::env(ECO_SIGNOFF_DIR) parasitics $name.spef]
  if {![file exists $spef]} {
    set spef [file join $::env(ECO_TIMING_DIR) $corner.spef]
  }
  read_spef -corner $corner $spef
  puts "ECO: $corner parasitics from $spef"
}

# Record every signal net's pins and every cell's place, to find what the repair touches
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set block [ord::get_db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Take out the fill and lock the placed cells
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set before [net_shapes $block]
global_route -start_incremental

# Repair slew, capacitance, setup and hold
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -verbose

# Legalize only new and resized cells, then free the rest again
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set after [net_shapes $block]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route again"

# Route the changed nets and repair their antennas
global_route -end_incremental
set route_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $route_report -verbose 1 -or_seed $::env(OR_SEED)
if {[repair_antennas]} {
  detailed_route -output_drc $route_report -verbose 1 -or_seed $::env(OR_SEED)
}
check_antennas

# Fill and connect supplies again
filler_placement $::env(FILL_CELLS)
global_connect
# Hand the result to the flow's final report and GDS as its filled database
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
