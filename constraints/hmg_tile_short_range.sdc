# Tile constraints, short range

create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source [file join [file dirname [info script]] hmg_tile_common.sdc]

# Hold scan_en low because shift is timed as a mode of its own
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Timestamps from the top's pins
# The top's 3.4 ns port budget plus 2.6 ns kept by the top for its port buffers, the channel wire to the farthest tile and half the 0.7 ns skew limit.
set_input_delay {*}$outside -max 6.0 $timestamps
# The top's 0.4 ns minimum less half the skew limit, for a tile clocked late against the top's mean
set_input_delay {*}$outside -min 0.05 $timestamps

# Frame, configuration, reset and credit from top registers
# The top register and the tile's pin register split the period evenly.
set_input_delay {*}$outside -max 3.75 $top_registers
set_input_delay {*}$outside -min 0.0 $top_registers

# List words and chain ends to the top
set_output_delay {*}$outside -max 3.75 $list_outputs
set_output_delay {*}$outside -min 0.0 $list_outputs

# Scan ports outside shift
# A chain ends in a lockup latch that passes data on the falling edge, so scan_out is half a period late by design. The chains are used only in shift, so here scan_out gets a token 1.0 ns budget that keeps it timed without an exception.
set_input_delay {*}$outside -max 3.75 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
