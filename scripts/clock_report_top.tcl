# Clock insertion, skew and duty cycle across the top and its tiles

# The latency of a pin is taken midway between its early and late rising arrival, as in the tile's clock report.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# Collect the clock pins of every register, latch and memory
# Memory clock pins are also registers' clock pins, so the names are kept once.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set sequential [dict create]
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] 1
}

# Find a clock mux output, flat or hierarchical
proc mux_output {mux} {
  foreach separator {/ .} {
    set pins [get_pins -quiet [join [list u_clk $mux u_or] $separator]/X]
    if {[llength $pins] == 1} {
      return $pins
    }
  }
  error "clock mux output u_clk/$mux/u_or/X not found"
}

# Follow a tree from its mux through buffers, inverters and clock gates to the sinks
# The walk stops at every register, so a clock that also feeds data never reaches past it.
proc tree_sinks {root sinks sequential} {
  set found [dict create]
  set seen [dict create]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      set iterator [$driver connected_pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        set name [get_full_name $pin]
        if {[dict exists $seen $name] || [get_property $pin is_hierarchical] \
            || [get_property $pin direction] ne "input"} {
          continue
        }
        dict set seen $name 1
        set cell [get_cells -of_objects $pin]
        if {[dict exists $sinks $name]} {
          dict set found $name 1
        } elseif {![dict exists $sequential [get_full_name $cell]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
      $iterator finish
    }
    set frontier $next
  }
  return $found
}

# Assign each sink to the core or the readout tree
set core [tree_sinks [mux_output u_mux_core_test] $sinks $sequential]
set readout [tree_sinks [mux_output u_mux_rd_test] $sinks $sequential]

# Group each pin's latency by tree, clock and partition
# The muxes' own flops and latches run on the port clocks ahead of the trees and are left out.
set latencies [dict create]
set counts [dict create core 0 readout 0 mux_own 0 outside 0 unclocked 0]
dict for {name pin} $sinks {
  if {[regexp {^u_clk[./]u_mux_} $name]} {
    dict incr counts mux_own
    continue
  }
  set in_core [dict exists $core $name]
  set in_readout [dict exists $readout $name]
  if {$in_core == $in_readout} {
    dict incr counts outside
    puts "CLOCK $mode $corner note $name is reached by [expr {$in_core ? {both trees} : {neither tree}}]"
    continue
  }
  set tree [expr {$in_core ? "core" : "readout"}]
  dict incr counts $tree
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $early eq "" || $late eq ""} {
    dict incr counts unclocked
    puts "CLOCK $mode $corner note $name sees [llength $clocks] clocks and no single arrival"
    continue
  }
  set part top
  regexp {^(u_tile\d)/} $name -> part
  set memory [string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]
  set entry [list [expr {($early + $late) / 2.0}] $name $memory]
  dict lappend latencies [list $tree [get_name $clocks] $part] $entry
  dict lappend latencies [list $tree [get_name $clocks] all] $entry
}
puts [format "CLOCK %s %s census sinks %d core %d readout %d mux_own %d outside %d unclocked %d" $mode $corner \
  [dict size $sinks] {*}[lmap key {core readout mux_own outside unclocked} {dict get $counts $key}]]

# Report insertion and skew for each tree, clock and partition
foreach key [lsort [dict keys $latencies]] {
  lassign $key tree clock part
  set pins [lsort -real -index 0 [dict get $latencies $key]]
  set total 0.0
  set memories 0
  foreach entry $pins {
    set total [expr {$total + [lindex $entry 0]}]
    incr memories [lindex $entry 2]
  }
  set first [lindex $pins 0]
  set last [lindex $pins end]
  puts [format "CLOCK %s %s tree %s %s %s sinks %d srams %d insertion_min %.3f insertion_max %.3f insertion_mean %.3f skew %.3f earliest %s latest %s" \
    $mode $corner $tree $clock $part [llength $pins] $memories [lindex $first 0] [lindex $last 0] \
    [expr {$total / [llength $pins]}] [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]
}

# Compare rise and fall latency at each tile's clock pin
foreach index {0 1 2 3} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet u_tile$index/clk] -filter "direction == input"]
  set load [lindex $loads 0]
  if {$load eq ""} {
    puts "CLOCK $mode $corner duty u_tile$index no clock load found"
    continue
  }
  set clocks [get_property $load clocks]
  set clock [lindex $clocks 0]
  set half [expr {[get_property $clock period] / 2.0}]
  set rise [expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2.0}]
  set fall [expr {([get_property $load arrival_min_fall] + [get_property $load arrival_max_fall]) / 2.0 - $half}]
  puts [format "CLOCK %s %s duty u_tile%d %s rise %.3f fall %.3f distortion %.3f high %.3f low %.3f" \
    $mode $corner $index [get_name $clock] $rise $fall [expr {$fall - $rise}] \
    [expr {$half + $fall - $rise}] [expr {$half - $fall + $rise}]]
}
