# Clock insertion, skew and duty cycle across the top and its tiles

# The latency of a pin is taken midway between its early and late rising arrival, as in the tile's clock report.
# Only sinks behind the clock muxes count, so the muxes' own registers on the port clocks are left out.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# Collect the register clock pins and the memories' clock pins
set sinks [all_registers -edge_triggered -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend sinks $pin
    }
  }
}

# Group each pin's latency by clock and partition
set latencies [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[regexp {^u_clk[./]u_mux_} $name]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  set part top
  regexp {^(u_tile\d)/} $name -> part
  set latency [expr {($early + $late) / 2.0}]
  dict lappend latencies [list [get_name $clocks] $part] [list $latency $name]
  dict lappend latencies [list [get_name $clocks] all] [list $latency $name]
}

# Report insertion and skew for each clock and partition
foreach key [lsort [dict keys $latencies]] {
  lassign $key clock part
  set pins [lsort -real -index 0 [dict get $latencies $key]]
  set total 0.0
  foreach entry $pins {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set first [lindex $pins 0]
  set last [lindex $pins end]
  puts [format "CLOCK %s %s %s %s sinks %d insertion_min %.3f insertion_max %.3f insertion_mean %.3f skew %.3f earliest %s latest %s" \
    $mode $corner $clock $part [llength $pins] [lindex $first 0] [lindex $last 0] [expr {$total / [llength $pins]}] \
    [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]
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
