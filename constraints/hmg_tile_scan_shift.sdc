# Tile constraints, scan shift

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source [file join [file dirname [info script]] hmg_tile_common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Timestamps and scan inputs from the top's pins
# The tester's 10 ns at the top's pins plus the same 2.6 ns of top wiring as in the functional modes.
set inputs [get_ports {ts_valid* ts_bin* scan_en scan_in*}]
set_input_delay {*}$outside -max 12.6 $inputs
set_input_delay {*}$outside -min 0.05 $inputs

# Frame, configuration, reset and credit from top registers
set_input_delay {*}$outside -max 20.0 $top_registers
set_input_delay {*}$outside -min 0.0 $top_registers

# List words to top registers
set_output_delay {*}$outside -max 20.0 $list_outputs
set_output_delay {*}$outside -min 0.0 $list_outputs

# Scan outputs to the top's pins
set_output_delay {*}$outside -max 12.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
