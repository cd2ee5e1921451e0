// Clock muxes and reset synchronizers

module hmg_clk_rst (
  input  logic hclk_a,
  input  logic hclk_b,
  input  logic rd_clk,
  input  logic scan_clk,
  input  logic range_sel,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic rd_rst_n,
  output logic core_clk,
  output logic read_clk,
  output logic core_rst_n,
  output logic read_rst_n
);

  logic range_clk;

  // Select the functional core clock
  hmg_clk_gfmux u_mux_range (
    .clk0(hclk_a),
    .clk1(hclk_b),
    .sel(range_sel),
    .rst_n(rst_n),
    .clk_out(range_clk)
  );

  // Switch the core tree to scan_clk in test
  hmg_clk_gfmux u_mux_core_test (
    .clk0(range_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .rst_n(rst_n),
    .clk_out(core_clk)
  );

  // Reset this mux by rd_rst_n so a core reset never stops the readout clock
  hmg_clk_gfmux u_mux_rd_test (
    .clk0(rd_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .rst_n(rd_rst_n),
    .clk_out(read_clk)
  );

  // Release each reset on its own clock
  hmg_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_n)
  );

  hmg_reset_sync u_read_rst_sync (
    .clk(read_clk),
    .rst_n(rd_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(read_rst_n)
  );

endmodule
