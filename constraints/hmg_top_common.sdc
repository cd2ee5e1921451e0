# Top clocks and port electrical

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
create_clock -name hclk_a -period 7.5 [get_ports hclk_a]
create_clock -name hclk_b -period 10.0 [get_ports hclk_b]
create_clock -name rd_clk -period 10.0 [get_ports rd_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Uncertainty
foreach {clock setup} {hclk_a 0.225 hclk_b 0.3 rd_clk 0.3 scan_clk 1.2} {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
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
