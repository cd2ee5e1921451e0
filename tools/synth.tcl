# Synthesis script

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report [file rootname $netlist]
file mkdir [file dirname $netlist]

# Read libraries, macros last
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Keep registers by name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Keep the module boundaries that placement regions select by
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_HIERARCHY)
}
link_design $top

# Constrain by the short-range mode at the slow corner
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build for the clock
synthesize -effort high

# Write netlist and reports
write_netlist -noattr $netlist
write_register_record $report.registers.tsv
report_design_area > $report.area.rpt
report_cell_usage -flat > $report.cells.rpt
report_checks -path_count 10 > $report.timing.rpt
