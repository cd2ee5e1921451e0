// Histogram tile

module hmg_tile
  import hmg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              tile_id,
  input  logic [3:0]              ts_valid,
  input  logic [31:0]             ts_bin,
  input  logic                    frm_start,
  input  logic                    frm_end,
  input  logic                    frm_discard,
  input  logic                    cfg_valid,
  input  logic [3:0]              cfg_addr,
  input  logic [7:0]              cfg_data,
  output logic                    lst_valid,
  output logic                    lst_end,
  output logic [7:0]              lst_bin,
  output logic [17:0]             lst_count,
  input  logic                    lst_credit,
  input  logic                    scan_en,
  input  logic [TILE_CHAINS-1:0]  scan_in,
  output logic [TILE_CHAINS-1:0]  scan_out
);

  // Leave the scan chains to stitching
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_CHAINS-1:0] scan_in_open;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_open = scan_in;
  assign scan_out = '0;

  logic                   core_rst_n;
  logic                   frame_close;
  logic                   frame_discard;
  logic                   sweep_active;
  logic [BIN_W-1:0]       sweep_bin;
  logic                   sweep_keep;

  hmg_tile_ctrl u_ctrl (
    .clk           (clk),
    .rst_n_pin     (rst_n),
    .rst_n         (core_rst_n),
    .frame_close   (frame_close),
    .frame_discard (frame_discard),
    .sweep_active  (sweep_active),
    .sweep_bin     (sweep_bin),
    .sweep_keep    (sweep_keep)
  );

  logic [3:0]             s1_valid;
  logic [3:0][BIN_W-1:0]  s1_bin;
  logic                   s1_sweep;

  hmg_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tile_id       (tile_id),
    .ts_valid      (ts_valid),
    .ts_bin        (ts_bin),
    .frm_start     (frm_start),
    .frm_end       (frm_end),
    .frm_discard   (frm_discard),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .sweep_active  (sweep_active),
    .sweep_bin     (sweep_bin),
    .frame_close   (frame_close),
    .frame_discard (frame_discard),
    .s1_valid      (s1_valid),
    .s1_bin        (s1_bin),
    .s1_sweep      (s1_sweep)
  );

  logic [3:0]                                         extract_done;
  logic [3:0][K_CLUSTERS-1:0]                         cluster_valid;
  logic [3:0][K_CLUSTERS-1:0][BIN_W-1:0]              cluster_bin;
  logic [3:0][K_CLUSTERS-1:0][4:0][COUNT_W-1:0]       cluster_count;

  // Build the histogram and clusters of each pixel
  logic [3:0]                   sweep_valid;
  logic [3:0][COUNT_W-1:0]      sweep_count;

  hmg_hist_unit u_hist0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .s1_valid    (s1_valid[0]),
    .s1_bin      (s1_bin[0]),
    .s1_sweep    (s1_sweep),
    .sweep_valid (sweep_valid[0]),
    .sweep_count (sweep_count[0])
  );

  hmg_cluster_extract u_extract0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sweep_keep    (sweep_keep),
    .sweep_valid   (sweep_valid[0]),
    .sweep_count   (sweep_count[0]),
    .done          (extract_done[0]),
    .cluster_valid (cluster_valid[0]),
    .cluster_bin   (cluster_bin[0]),
    .cluster_count (cluster_count[0])
  );

  hmg_hist_unit u_hist1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .s1_valid    (s1_valid[1]),
    .s1_bin      (s1_bin[1]),
    .s1_sweep    (s1_sweep),
    .sweep_valid (sweep_valid[1]),
    .sweep_count (sweep_count[1])
  );

  hmg_cluster_extract u_extract1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sweep_keep    (sweep_keep),
    .sweep_valid   (sweep_valid[1]),
    .sweep_count   (sweep_count[1]),
    .done          (extract_done[1]),
    .cluster_valid (cluster_valid[1]),
    .cluster_bin   (cluster_bin[1]),
    .cluster_count (cluster_count[1])
  );

  hmg_hist_unit u_hist2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .s1_valid    (s1_valid[2]),
    .s1_bin      (s1_bin[2]),
    .s1_sweep    (s1_sweep),
    .sweep_valid (sweep_valid[2]),
    .sweep_count (sweep_count[2])
  );

  hmg_cluster_extract u_extract2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sweep_keep    (sweep_keep),
    .sweep_valid   (sweep_valid[2]),
    .sweep_count   (sweep_count[2]),
    .done          (extract_done[2]),
    .cluster_valid (cluster_valid[2]),
    .cluster_bin   (cluster_bin[2]),
    .cluster_count (cluster_count[2])
  );

  hmg_hist_unit u_hist3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .s1_valid    (s1_valid[3]),
    .s1_bin      (s1_bin[3]),
    .s1_sweep    (s1_sweep),
    .sweep_valid (sweep_valid[3]),
    .sweep_count (sweep_count[3])
  );

  hmg_cluster_extract u_extract3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sweep_keep    (sweep_keep),
    .sweep_valid   (sweep_valid[3]),
    .sweep_count   (sweep_count[3]),
    .done          (extract_done[3]),
    .cluster_valid (cluster_valid[3]),
    .cluster_bin   (cluster_bin[3]),
    .cluster_count (cluster_count[3])
  );

  hmg_tile_merge u_tmerge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .done          (extract_done),
    .cluster_valid (cluster_valid),
    .cluster_bin   (cluster_bin),
    .cluster_count (cluster_count),
    .lst_valid     (lst_valid),
    .lst_end       (lst_end),
    .lst_bin       (lst_bin),
    .lst_count     (lst_count),
    .lst_credit    (lst_credit)
  );

endmodule
