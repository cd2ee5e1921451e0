# Clock insertion and skew per mode

# Load the layout unless a session has done so
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] load_layout.tcl]
}
set mode $::env(LAYOUT_MODE)
set corner $::env(LAYOUT_CORNER)

# Collect the register clock pins and the macros' clock pins
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        lappend sinks $pin
      }
    }
  }
}

# Take each pin's latency midway between its early and late arrival
set latencies [dict create]
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "CLOCK note [get_full_name $pin] sees [llength $clocks] clocks and is left out"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  dict lappend latencies [get_name $clocks] [list [expr {($early + $late) / 2.0}] $early $late [get_full_name $pin]]
}

# Report insertion and skew for each clock
dict for {clock pins} $latencies {
  set sorted [lsort -real -index 0 $pins]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set total 0.0
  foreach entry $pins {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set count [llength $pins]
  puts [format "CLOCK %s %s %s sinks %d insertion_min %.3f insertion_max %.3f insertion_mean %.3f skew %.3f" \
    $mode $corner $clock $count [lindex $first 0] [lindex $last 0] [expr {$total / $count}] \
    [expr {[lindex $last 0] - [lindex $first 0]}]]
  puts [format "CLOCK %s %s %s earliest %s latest %s" $mode $corner $clock [lindex $first 3] [lindex $last 3]]
  puts [format "CLOCK %s %s %s late arrival max %.3f, early arrival min %.3f" $mode $corner $clock \
    [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 2}]] \
    [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 1}]]]
}
