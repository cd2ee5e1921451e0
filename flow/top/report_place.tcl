# hmg_top placed timing

read_db $::env(TOP_ODB)
if {[info exists ::env(TOP_DEF)]} {
  write_def $::env(TOP_DEF)
  puts "report: wrote $::env(TOP_DEF)"
}

# Load the slow corner and the mode
foreach library $::env(TOP_LIBS) {
  read_liberty $library
}
read_sdc $::env(TOP_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the mode
set report [open $::env(TOP_REPORT) w]
set wns [sta::format_time [sta::worst_slack_cmd max] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
puts $report "mode $::env(TOP_MODE) wns $wns tns $tns"
close $report
puts "report: $::env(TOP_MODE) placed wns $wns ns tns $tns ns"
report_checks -path_delay max -group_path_count 5 -format end >> $::env(TOP_REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $::env(TOP_REPORT)
