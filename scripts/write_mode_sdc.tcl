# Standalone constraints of one mode

source [file join [file dirname [info script]] load_netlist.tcl]
set source_sdc [file normalize $::env(MODE_SDC)]
set constraint_dir [file dirname $source_sdc]

# Find the caller's frame in a source file. A command in the body of dict for carries no file of its own, so it
# takes the line of the nearest enclosing command that does.
proc source_frame {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file]} {
      return $frame
    }
  }
  return {}
}

# Record every constraint command that a file in the constraint folder runs
# The wrapper passes its arguments by linsert, not {*}, because the timer's own messages parse each caller's
# command text as a list.
set ::recorded {}
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_gating_check set_timing_derate set_driving_cell
  set_input_transition set_load set_input_delay set_output_delay set_case_analysis set_disable_timing
  set_false_path set_max_delay set_min_delay set_multicycle_path set_max_transition set_max_capacitance
  set_max_fanout set_sense group_path set_data_check set_ideal_network
}
foreach command $constraint_commands {
  set origin [namespace origin $command]
  rename ::$command {}
  proc ::$command {args} [format {
    set caller [source_frame]
    if {[dict exists $caller file] && [file dirname [file normalize [dict get $caller file]]] eq $::constraint_dir} {
      lappend ::recorded [list [file normalize [dict get $caller file]] [dict get $caller line] %s $args]
    }
    uplevel 1 [linsert $args 0 %s]
  } $command $origin]
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
puts "Reading constraints $source_sdc"
source $source_sdc
puts "Recorded [llength $::recorded] commands"
if {![llength $::recorded]} {
  error "no constraint command recorded from $source_sdc"
}

# Name a list of design objects by their own kind, or return an ordinary argument as it stands
set getters {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets}
proc object_text {argument} {
  if {[catch {llength $argument} count] || $count == 0} {
    return [list $argument]
  }
  set names {}
  foreach item $argument {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> kind] || ![dict exists $::getters $kind]} {
      return [list $argument]
    }
    dict lappend names $kind [get_full_name $item]
  }
  set groups {}
  dict for {kind list} $names {
    set list [lsort -dictionary $list]
    set lines {}
    for {set first 0} {$first < [llength $list]} {incr first 8} {
      lappend lines [join [lrange $list $first [expr {$first + 7}]] " "]
    }
    lappend groups "\[[dict get $::getters $kind] {[join $lines " \\\n    "]}\]"
  }
  if {[llength $groups] == 1} {
    return [lindex $groups 0]
  }
  return "\[concat [join $groups " "]\]"
}

# Split each source file into paragraphs, and mark those that hold a recorded command
proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}
array set paragraph {}
array set active {}
foreach record $::recorded {
  lassign $record path line
  if {![info exists lines($path)]} {
    set lines($path) [read_lines $path]
    set index 0
    set number 0
    foreach text $lines($path) {
      incr number
      if {[string trim $text] eq ""} {
        incr index
      }
      set paragraph($path,$number) $index
    }
    set last_comment($path) 0

    # Note each if branch that an else follows at the same indent, so that its comments stay out of the else's
    set branches($path) {}
    set number 0
    foreach text $lines($path) {
      incr number
      if {[regexp {^(\s*)\x7d else \x7b\s*$} $text -> indent]} {
        for {set start [expr {$number - 1}]} {$start > 0} {incr start -1} {
          if {[regexp "^${indent}if .*\\x7b\\s*\$" [lindex $lines($path) [expr {$start - 1}]]]} {
            lappend branches($path) [list $start $number]
            break
          }
        }
      }
    }
  }
  set active($path,$paragraph($path,$line)) 1
}

# Write the header, then each command under the comments that stood above it
set out [open $::env(MODE_SDC_OUT) w]
puts $out "# $::env(MODE_TITLE)"
puts $out "# Written by scripts/write_mode_sdc.tcl from [file tail $source_sdc]. Each port delay counts from the"
puts $out "# register clock pin nearest the mean clock arrival of the final netlist at the slow corner."
set previous ""
set clocks 0
set clocks_done 0
foreach record $::recorded {
  lassign $record path line command arguments
  set here $path,$paragraph($path,$line)

  # Propagate the clocks once they are all defined, since the reference pins assume the built tree
  if {$clocks && !$clocks_done && $here ne $previous} {
    puts $out "\n# Time every clock on the built tree, which the reference pins below assume"
    puts $out "set_propagated_clock \[all_clocks\]"
    set clocks_done 1
    set previous propagation
  }
  if {$here ne $previous} {
    puts $out ""
  }
  for {set number [expr {$last_comment($path) + 1}]} {$number < $line} {incr number} {
    set text [string trim [lindex $lines($path) [expr {$number - 1}]]]
    set skipped 0
    foreach branch $branches($path) {
      lassign $branch start stop
      if {$number > $start && $number < $stop && $line > $stop} {
        set skipped 1
      }
    }
    if {!$skipped && [string match "#*" $text] && [info exists active($path,$paragraph($path,$number))]} {
      puts $out $text
    }
  }
  set last_comment($path) [expr {max($last_comment($path), $line)}]
  set words [list $command]
  foreach argument $arguments {
    lappend words [object_text $argument]
  }
  puts $out [join $words " "]
  if {$command in {create_clock create_generated_clock}} {
    set clocks 1
  }
  set previous $here
}
close $out
puts "Wrote $::env(MODE_SDC_OUT)"
