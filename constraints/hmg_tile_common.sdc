# Tile variation and port electrical

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port groups
set timestamps [get_ports {ts_valid* ts_bin*}]
set top_registers [get_ports {rst_n tile_id* frm_start frm_end frm_discard cfg_valid cfg_addr* cfg_data* lst_credit}]
set list_outputs [get_ports {lst_valid lst_end lst_bin* lst_count*}]
