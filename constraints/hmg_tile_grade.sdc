# Tile constraints of a speed grade

# Mode clock
# The grade's file sets hclk_a_period and tile_mode, and every budget below follows from the mode's period.
set mode_period [dict get [dict create short_range $hclk_a_period long_range 10.0 scan_shift 40.0] $tile_mode]
create_clock -name clk -period $mode_period [get_ports clk]
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $mode_period}]] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source [file join [file dirname [info script]] hmg_tile_common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets at the tile's pins
# The top keeps 2.6 ns of a timestamp's period for its port buffer, the channel wire to the farthest tile and half
# the skew limit, on top of its own input budget (45% of the period, or the tester's quarter scan period in shift).
# Paths between a top register and a tile pin register split the period evenly.
set top_share 2.6
set half_period [format %.3f [expr {$mode_period / 2.0}]]
if {$tile_mode eq "scan_shift"} {
    set timestamp_max [format %.3f [expr {$mode_period / 4.0 + $top_share}]]
} else {
    set timestamp_max [format %.3f [expr {0.45 * $mode_period + $top_share}]]
}

# Timestamps from the top's pins
# The minimum is the top's 0.4 ns less half the skew limit, for a tile clocked late against the top's mean.
set_input_delay {*}$outside -max $timestamp_max $timestamps
set_input_delay {*}$outside -min 0.05 $timestamps

# Frame, configuration, reset and credit from top registers
set_input_delay {*}$outside -max $half_period $top_registers
set_input_delay {*}$outside -min 0.0 $top_registers

# List words to the top
set_output_delay {*}$outside -max $half_period $list_outputs
set_output_delay {*}$outside -min 0.0 $list_outputs

# Scan ports
if {$tile_mode eq "scan_shift"} {
    # Take scan_en and the chain starts from the top's pins, as the timestamps
    set_input_delay {*}$outside -max $timestamp_max [get_ports {scan_en scan_in*}]
    set_input_delay {*}$outside -min 0.05 [get_ports {scan_en scan_in*}]
    set_output_delay {*}$outside -max $timestamp_max [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
} else {
    # Hold scan_en low because shift is timed as a mode of its own
    set_case_analysis 0 [get_ports scan_en]

    # A chain ends in a lockup latch that passes data on the falling edge, so scan_out is half a period late by
    # design. The chains are used only in shift, so scan_out gets a token 1.0 ns budget that keeps it timed without
    # an exception.
    set_input_delay {*}$outside -max $half_period [get_ports scan_in*]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}
