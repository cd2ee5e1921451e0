# Slack of one mode on the final netlist

source [file join [file dirname [info script]] load_netlist.tcl]

# Constrain the mode on the built tree
set ::clock_tree_built 1
puts "Reading constraints $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
puts "Constraints read"

# Summarize slack
set units {}
foreach side {max min} {
  lappend units [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}
puts [format "RESULT setup_wns %.4f setup_tns %.4f hold_wns %.4f hold_tns %.4f" {*}$units]
check_setup -verbose
report_checks -path_delay max -format end -group_path_count 5 -digits 4
report_checks -path_delay min -format end -group_path_count 5 -digits 4
