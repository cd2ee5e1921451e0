# Placed tile checks for CI

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TILE_ODB)
set failures 0

# Count object queries in the constraints that match nothing
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(TILE_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ::unchecked_$query $query
}
foreach query $::empty_queries {
  puts "FAIL constraint matches nothing: $query"
  incr failures
}
puts "Constraints: [llength $::empty_queries] empty queries"

# Look for unconstrained endpoints
source $platform/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
puts $setup_report
if {[regexp -nocase {(\d+) unconstrained endpoint} $setup_report -> count] && $count > 0} {
  puts "FAIL $count unconstrained endpoints"
  incr failures
}

# Check the macros: inside the core, on the grid, apart, in an allowed orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "FAIL macro $name has orientation [$inst getOrient]"
    incr failures
  }
  if {![$inst isFixed]} {
    puts "FAIL macro $name is not fixed"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
puts "Macros: [llength $macros] checked"

# Check that every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open_supplies
    }
  }
}
incr failures $open_supplies

# Judge the grid by macro pins only, since cells are not on rows before legalization
foreach net {VDD VSS} {
  catch {with_output_to_variable grid_report [list check_power_grid -net $net]}
  set cut_off 0
  foreach {match blocks} [regexp -all -inline {(\d+) block pins} $grid_report] {
    incr cut_off $blocks
  }
  if {$cut_off} {
    puts "FAIL $cut_off macro supply pins of $net are cut off from the grid"
    incr failures
  }
}
puts "Supplies: $open_supplies open pins"

if {$failures} {
  puts "Flow checks: $failures failures"
  exit 1
}
puts "Flow checks: pass"
