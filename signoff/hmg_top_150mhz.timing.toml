# Top modes, crossings and scan, 150 MHz grade

# Modes, the main one first
[[mode]]
name = "short_range"
sdc = ["constraints/hmg_top_150mhz_short_range.sdc"]

[[mode]]
name = "long_range"
sdc = ["constraints/hmg_top_150mhz_long_range.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hmg_top_150mhz_scan_shift.sdc"]

# Resets in shift, where scan_mode bypasses their synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "rd_rst_n"]
modes = ["scan_shift"]
reason = "scan_mode routes each reset port straight to its tree, and the tester changes the resets only with scan_clk stopped"

# Clock mux selects
[[crossing]]
scheme = "synchroniser"
from = ["range_sel"]
to = ["u_clk.u_mux_range.u_sync0_a", "u_clk.u_mux_range.u_sync1_a"]
gated_by = ["u_clk.u_mux_range.u_en0", "u_clk.u_mux_range.u_en1"]
reason = "range select from the receiver, taken by each side of the range mux through two flops"

# scan_mode is held by case analysis in every functional mode and changes only with both resets asserted, so it
# takes no entry of its own

# Resets in the functional modes
# The clock muxes' own flops and enable latches clear at once with their reset and release with every stage at 0:
# only the first flop of a side can then go metastable, on its request, and the second resolves it before the
# enable latch opens
[[crossing]]
scheme = "other"
from = ["rst_n", "rd_rst_n"]
to = ["u_clk.u_mux_range.u_sync0_a", "u_clk.u_mux_range.u_sync0_b", "u_clk.u_mux_range.u_sync1_a", "u_clk.u_mux_range.u_sync1_b", "u_clk.u_mux_range.u_en0", "u_clk.u_mux_range.u_en1", "u_clk.u_mux_core_test.u_sync0_a", "u_clk.u_mux_core_test.u_sync0_b", "u_clk.u_mux_core_test.u_sync1_a", "u_clk.u_mux_core_test.u_sync1_b", "u_clk.u_mux_core_test.u_en0", "u_clk.u_mux_core_test.u_en1", "u_clk.u_mux_rd_test.u_sync0_a", "u_clk.u_mux_rd_test.u_sync0_b", "u_clk.u_mux_rd_test.u_sync1_a", "u_clk.u_mux_rd_test.u_sync1_b", "u_clk.u_mux_rd_test.u_en0", "u_clk.u_mux_rd_test.u_en1"]
modes = ["short_range", "long_range"]
reason = "the glitch-free muxes clear their flops and latches asynchronously and release with all stages at 0, so a release near an edge can only make a first stage metastable, which its second stage resolves"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rd_rst_n"]
modes = ["short_range", "long_range"]
reason = "each reset asserts at once and is released by a two-flop synchronizer on its own clock"

# Bank handshake between the core and the readout, each request and answer held until the other side's
# synchronizer has taken it
[[crossing]]
scheme = "synchroniser"
from = ["u_fb.bank_offer", "u_fb.core_ack", "u_fb.core_req", "u_rd.bank_release", "u_rd.read_ack", "u_rd.read_req"]
reason = "four-phase bank and reset handshake: each level is held until the other side's two-flop synchronizer has answered it"

# Bank header and peak registers, read on rd_clk only while the bank is offered
[[crossing]]
scheme = "qualified"
from = ["u_fb.header_count", "u_fb.header_error", "u_fb.header_number", "u_fb.header_overflow", "u_fb.header_peak_bin", "u_fb.header_peak_sum", "u_fb.header_peak_valid", "u_fb.header_short"]
reason = "the core writes a bank's header and peaks before it offers the bank and holds them until the readout releases it; the readout takes them only on a word issue, which needs the offer through its synchronizer"

# Scan ports outside shift: scan_in on the frame stream's budget, scan_out at a nominal 0.1 ns because the
# chains end in lockup latches that pass data on the falling edge
[[timing.port]]
name = ["scan_in"]
modes = ["short_range"]
input_ns = [0.4, 2.667]

[[timing.port]]
name = ["scan_in"]
modes = ["long_range"]
input_ns = [0.4, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["short_range", "long_range"]
output_ns = [0.0, 0.1]

# Tester budgets in shift, a quarter of the scan period
[[timing.port]]
name = ["scan_en", "scan_in", "fs_valid", "fs_data", "ts_valid", "ts_bin", "rd_ready"]
modes = ["scan_shift"]
input_ns = [0.4, 10.0]

[[timing.port]]
name = ["scan_out", "rd_valid", "rd_data"]
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

# Scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after synthesis, and the RTL declares the scan ports with outputs tied low"
