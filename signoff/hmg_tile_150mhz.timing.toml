# Tile modes and scan, 150 MHz grade

# Modes, the main one first
[[mode]]
name = "short_range"
sdc = ["constraints/hmg_tile_150mhz_short_range.sdc"]

[[mode]]
name = "long_range"
sdc = ["constraints/hmg_tile_150mhz_long_range.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hmg_tile_150mhz_scan_shift.sdc"]

# Drive and load at every port
[[timing.port]]
name = "*"
modes = ["short_range", "long_range", "scan_shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# Timestamps: the top's port budget plus 2.6 ns of top wiring
[[timing.port]]
name = ["ts_valid", "ts_bin"]
modes = ["short_range"]
input_ns = [0.05, 5.6]

[[timing.port]]
name = ["ts_valid", "ts_bin"]
modes = ["long_range"]
input_ns = [0.05, 7.1]

[[timing.port]]
name = ["ts_valid", "ts_bin", "scan_en", "scan_in"]
modes = ["scan_shift"]
input_ns = [0.05, 12.6]

# Inputs from top registers: half the period
[[timing.port]]
name = ["rst_n", "tile_id", "frm_start", "frm_end", "frm_discard", "cfg_valid", "cfg_addr", "cfg_data", "lst_credit"]
modes = ["short_range"]
input_ns = [0.0, 3.333]

[[timing.port]]
name = ["rst_n", "tile_id", "frm_start", "frm_end", "frm_discard", "cfg_valid", "cfg_addr", "cfg_data", "lst_credit"]
modes = ["long_range"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n", "tile_id", "frm_start", "frm_end", "frm_discard", "cfg_valid", "cfg_addr", "cfg_data", "lst_credit"]
modes = ["scan_shift"]
input_ns = [0.0, 20.0]

# List words to the top and chain starts from it: half the period
[[timing.port]]
name = ["lst_valid", "lst_end", "lst_bin", "lst_count"]
modes = ["short_range"]
output_ns = [0.0, 3.333]

[[timing.port]]
name = ["scan_in"]
modes = ["short_range"]
input_ns = [0.0, 3.333]

[[timing.port]]
name = ["lst_valid", "lst_end", "lst_bin", "lst_count"]
modes = ["long_range"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in"]
modes = ["long_range"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["lst_valid", "lst_end", "lst_bin", "lst_count"]
modes = ["scan_shift"]
output_ns = [0.0, 20.0]

# Chain ends outside shift, a token budget because they leave through a lockup latch on the falling edge
[[timing.port]]
name = ["scan_out"]
modes = ["short_range", "long_range"]
output_ns = [0.0, 1.0]

# Chain ends to the top's pins in shift
[[timing.port]]
name = ["scan_out"]
modes = ["scan_shift"]
output_ns = [0.0, 12.6]

# Scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after synthesis, and the RTL declares the scan ports with outputs tied low"
