# Flat timing of the top and its tiles

# Read one corner's cells and memories
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the tile netlist
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hmg_top
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "Flat timing: $mode at the $corner corner"

# Scale the nominal extraction to the corner's capacitance
proc scaled_spef {source name} {
  set file [open $source]
  set text [read $file]
  close $file
  regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(FLAT_CAP_SCALE) PF" text
  set scaled [file join $::env(FLAT_OUT) "${name}_$::env(FLAT_CORNER).spef"]
  set file [open $scaled w]
  puts -nonewline $file $text
  close $file
  return $scaled
}

# Read the top's parasitics and each tile's under its instance
read_spef [scaled_spef $::env(FLAT_TOP_SPEF) hmg_top]
set tile_spef [scaled_spef $::env(FLAT_TILE_SPEF) hmg_tile]
foreach index {0 1 2 3} {
  read_spef -path u_tile$index $tile_spef
}
puts "Flat timing: parasitics read for the top and four tiles"

# Constrain the mode on the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Summarize slack
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set setup_failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]
puts [format "RESULT %s %s setup_wns %.3f setup_tns %.3f setup_failing %d hold_wns %.3f hold_tns %.3f hold_failing %d" \
  $mode $corner [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] $setup_failing \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns] $hold_failing]

# Show the worst paths across the tile edges and elsewhere
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -through [get_pins u_tile*/lst_*] -digits 3
report_checks -path_delay min -through [get_pins u_tile*/scan_in*] -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3

# Measure the clock trees
source [file join [file dirname [info script]] clock_report_top.tcl]
