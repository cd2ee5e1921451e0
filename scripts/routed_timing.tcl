# Routed timing of one mode and corner

source [file join [file dirname [info script]] load_layout.tcl]
set mode $::env(LAYOUT_MODE)
set corner $::env(LAYOUT_CORNER)

# Summarize slack
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set setup_failing 0
set hold_failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  incr setup_failing
}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0] {
  incr hold_failing
}
puts [format "RESULT %s %s setup_wns %.3f setup_tns %.3f setup_failing %d hold_wns %.3f hold_tns %.3f hold_failing %d" \
  $mode $corner [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] $setup_failing \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns] $hold_failing]

# List the electrical limits that are broken
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Show the worst paths of each kind
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3

# Report the clock tree of the mode
source [file join [file dirname [info script]] clock_report.tcl]
