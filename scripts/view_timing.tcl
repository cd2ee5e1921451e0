# Port arcs of one mode on the final netlist

source [file join [file dirname [info script]] load_netlist.tcl]

# Read the mode without its port budgets and loads, which a timing view leaves to the integrator
set ::clock_tree_built 1
set budgets {set_input_delay set_output_delay set_load}
foreach command $budgets {
  rename $command ::budget_$command
  proc $command args {}
}
puts "Reading constraints $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
foreach command $budgets {
  rename $command {}
  rename ::budget_$command $command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "Constraints read"

# List the data inputs
set clocks [all_clocks]
set sources {}
foreach clock $clocks {
  foreach pin [$clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend inputs $port
  }
}
puts "Timing [llength $inputs] inputs and [llength [all_outputs]] outputs against [llength $clocks] clocks"

# Find each input's setup and hold against each clock, with the mode's derating
# Each clock gets a virtual twin that launches at zero, so that the data arrival is the path delay alone.
array set worst {}
foreach clock $clocks {
  set name [get_name $clock]
  set period [sta::time_sta_ui [$clock period]]
  create_clock -name view_launch -period $period -waveform [list 0 [expr {$period / 2}]]
  set_input_delay 0 -clock view_launch $inputs
  set count 0
  foreach port $inputs {
    foreach {side kind} {max setup min hold} {
      foreach data {rise fall} {
        set ends [find_timing_paths -${data}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          set target [$end target_clk]
          if {$target eq "NULL" || [get_name $target] ne $name} continue
          set delay [sta::time_sta_ui [$end data_arrival_time]]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          if {$kind eq "setup"} {
            set value [expr {$delay - $latency + $margin}]
          } else {
            set value [expr {$latency - $delay + $margin}]
          }
          set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set key "$kind [get_full_name $port] $name $edge $data"
          if {![info exists worst($key)]} {
            incr count
          }
          if {![info exists worst($key)] || $value > $worst($key)} {
            set worst($key) $value
          }
        }
      }
    }
  }
  unset_input_delay -clock view_launch $inputs
  delete_clock [get_clocks view_launch]
  puts "Clock $name: $count input checks"
}
foreach key [lsort [array names worst]] {
  puts [format "ARC %s %.5f" $key $worst($key)]
}

# Take each output's arrival from every clock edge without derating, which the view's delay arcs leave out
unset_timing_derate
set pattern {^\((\S+) ([\^v])\) r ([-\d.]+):([-\d.]+) f ([-\d.]+):([-\d.]+)$}
set count 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  with_output_to_variable text [list report_arrival -digits 6 $port]
  foreach line [split $text "\n"] {
    if {![regexp $pattern [string trim $line] -> clock edge rise_early rise_late fall_early fall_late]} continue
    set index [expr {$edge eq "^" ? 0 : 1}]
    set time [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] $index]]
    set edge [expr {$index ? "fall" : "rise"}]
    foreach {kind data value} [list output_min rise $rise_early output_max rise $rise_late \
                                 output_min fall $fall_early output_max fall $fall_late] {
      puts [format "ARC %s %s %s %s %s %.5f" $kind $name $clock $edge $data [expr {$value - $time}]]
      incr count
    }
  }
}
puts "Outputs: $count arrivals"
