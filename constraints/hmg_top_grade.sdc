# Top constraints of a speed grade

# Find a clock mux enable latch output, flat or hierarchical
proc mux_enable {mux latch} {
    foreach separator {/ .} {
        set pins [get_pins -quiet [join [list u_clk $mux $latch] $separator]/Q]
        if {[llength $pins]} {
            return $pins
        }
    }
    error "clock mux enable u_clk/$mux/$latch/Q not found"
}

# Port clocks
# The grade's file sets hclk_a_period and top_mode. Setup uncertainty is 3% of each period.
set periods [dict create hclk_a $hclk_a_period hclk_b 10.0 rd_clk 10.0 scan_clk 40.0]
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [format %.3f [expr {0.03 * $period}]] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Clock mux selects
# Each mode sets its selection on the enable latch outputs. A constant on range_sel or scan_mode stops at the
# muxes' synchronizer flops and would leave every clock on both trees.
set selects [dict create \
    short_range {u_mux_range {1 0} u_mux_core_test {1 0} u_mux_rd_test {1 0}} \
    long_range {u_mux_range {0 1} u_mux_core_test {1 0} u_mux_rd_test {1 0}} \
    scan_shift {u_mux_range {1 0} u_mux_core_test {0 1} u_mux_rd_test {0 1}}]
dict for {mux values} [dict get $selects $top_mode] {
    set_case_analysis [lindex $values 0] [mux_enable $mux u_en0]
    set_case_analysis [lindex $values 1] [mux_enable $mux u_en1]
}

# Test selects
# scan_mode low takes the reset synchronizers' scan bypass out of the functional modes, and high makes shift, where
# the reset synchronizers are bypassed and the scan outputs open.
if {$top_mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports scan_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

source /opt/signoff/sdc.tcl

# Core clock of the mode
set core_clock [dict get [dict create short_range hclk_a long_range hclk_b scan_shift scan_clk] $top_mode]
set core_period [dict get $periods $core_clock]
set stream_max [format %.3f [expr {0.40 * $core_period}]]
set timestamp_max [format %.3f [expr {0.45 * $core_period}]]

# Shift mode
# The tester strobes at a quarter of the scan period.
if {$top_mode eq "scan_shift"} {
    set outside [at_mean_arrival scan_clk]
    set tester_max [format %.3f [expr {$core_period / 4.0}]]
    set inputs [get_ports {scan_en scan_in* fs_valid fs_data* ts_valid* ts_bin* rd_ready}]
    set_input_delay {*}$outside -min 0.4 $inputs
    set_input_delay {*}$outside -max $tester_max $inputs
    set outputs [get_ports {scan_out* rd_valid rd_data*}]
    set_output_delay {*}$outside -min 0.0 $outputs
    set_output_delay {*}$outside -max $tester_max $outputs

    # Bound range_sel to one hclk_a period, the fastest clock of the synchronizers that it reaches. A full false path
    # would leave its wires unbounded.
    set_max_delay $hclk_a_period -ignore_clock_latency -from [get_ports range_sel]
    set_false_path -hold -from [get_ports range_sel]

    # Bound both resets to one scan period. In shift they bypass the reset synchronizers and reach every reset pin
    # of their tree directly.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rd_rst_n}]
    set_false_path -hold -from [get_ports {rst_n rd_rst_n}]
} else {
    # Frame stream and timestamps on the core clock
    set outside [at_mean_arrival $core_clock]
    set_input_delay {*}$outside -min 0.4 [get_ports {fs_valid fs_data*}]
    set_input_delay {*}$outside -max $stream_max [get_ports {fs_valid fs_data*}]
    set_input_delay {*}$outside -min 0.4 [get_ports {ts_valid* ts_bin*}]
    set_input_delay {*}$outside -max $timestamp_max [get_ports {ts_valid* ts_bin*}]

    # Scan ports of the core chains on the core clock
    # The tester is idle outside shift, so scan_in keeps the frame stream's budget. The chains end in lockup latches
    # that pass data on the falling edge, so scan_out gets only a nominal 0.1 ns budget, which keeps the tile chain pins
    # behind these ports timed without an exception.
    set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
    set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
    set_input_delay {*}$outside -min 0.4 $core_scan_in
    set_input_delay {*}$outside -max $stream_max $core_scan_in
    set_output_delay {*}$outside -min 0.0 $core_scan_out
    set_output_delay {*}$outside -max 0.1 $core_scan_out

    # Readout on rd_clk
    # Chain 1 runs through the readout registers, so its scan ports take the core chains' budgets on rd_clk.
    set outside [at_mean_arrival rd_clk]
    set_input_delay {*}$outside -min 0.4 [get_ports rd_ready]
    set_input_delay {*}$outside -max 4.5 [get_ports rd_ready]
    set_input_delay {*}$outside -min 0.4 [get_ports {scan_in[1]}]
    set_input_delay {*}$outside -max $stream_max [get_ports {scan_in[1]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[1]}]
    set_output_delay {*}$outside -max 0.1 [get_ports {scan_out[1]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {rd_valid rd_data*}]
    set_output_delay {*}$outside -max 5.0 [get_ports {rd_valid rd_data*}]

    # Asynchronous inputs
    # Bound range_sel and rst_n to one core period, and rd_rst_n to one rd_clk period. They land on synchronizers and
    # reset pins, and a full false path would leave their wires unbounded. scan_mode is held by case analysis in every
    # mode and needs no bound. Their hold checks are dropped, since a signal without a clock cannot meet one.
    set read_period [dict get $periods rd_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {range_sel rst_n}]
    set_max_delay $read_period -ignore_clock_latency -from [get_ports rd_rst_n]
    set_false_path -hold -from [get_ports {range_sel rst_n rd_rst_n}]

    # Core and readout crossings
    # Bound both directions to one core period. They are the bank and reset handshakes, which end in synchronizers, and
    # the header and peak registers, which the handshake holds still while they are read. The clocks are asynchronous,
    # so hold between them is dropped.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks rd_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rd_clk] -to [get_clocks $core_clock]
    set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks rd_clk]
    set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks $core_clock]
}
