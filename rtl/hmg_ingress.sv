// Tile ingress

module hmg_ingress
  import hmg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Tile pins
  input  logic [1:0]             tile_id,
  input  logic [3:0]             ts_valid,
  input  logic [4*BIN_W-1:0]     ts_bin,
  input  logic                   frm_start,
  input  logic                   frm_end,
  input  logic                   frm_discard,
  input  logic                   cfg_valid,
  input  logic [3:0]             cfg_addr,
  input  logic [7:0]             cfg_data,

  // Sweep from the tile control
  input  logic                   sweep_active,
  input  logic [BIN_W-1:0]       sweep_bin,

  // Frame end after the window closes
  output logic                   frame_close,
  output logic                   frame_discard,

  // First histogram stage
  output logic [3:0]             s1_valid,
  output logic [3:0][BIN_W-1:0]  s1_bin,
  output logic                   s1_sweep
);

  // The top takes BROADCAST_LATENCY edges from its frame-stream register to
  // the frm_* pin registers here, and the rest of FRAME_DELAY is spent below.
  localparam int BROADCAST_LATENCY = 5;
  localparam int WINDOW_DELAY = FRAME_DELAY - BROADCAST_LATENCY;
  localparam int FLAG_STAGES = WINDOW_DELAY - 1;

  // Register every pin
  logic [1:0]             tile_id_q;
  logic [3:0]             ts_valid_q;
  logic [3:0][BIN_W-1:0]  ts_bin_q;
  logic                   frm_start_q;
  logic                   frm_end_q;
  logic                   frm_discard_q;
  logic                   cfg_valid_q;
  logic [3:0]             cfg_addr_q;
  logic [7:0]             cfg_data_q;

  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
    ts_valid_q <= ts_valid;
    ts_bin_q <= ts_bin;
    frm_start_q <= frm_start;
    frm_end_q <= frm_end;
    frm_discard_q <= frm_discard;
    cfg_valid_q <= cfg_valid;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Delay the frame flags to the window
  logic [FLAG_STAGES-1:0] start_delay;
  logic [FLAG_STAGES-1:0] end_delay;
  logic [FLAG_STAGES-1:0] discard_delay;
  logic                   in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
      end_delay <= '0;
    end else begin
      start_delay[0] <= frm_start_q;
      end_delay[0] <= frm_end_q;
      for (int i = 1; i < FLAG_STAGES; i++) begin
        start_delay[i] <= start_delay[i-1];
        end_delay[i] <= end_delay[i-1];
      end
    end
    discard_delay[0] <= frm_discard_q;
    for (int i = 1; i < FLAG_STAGES; i++) begin
      discard_delay[i] <= discard_delay[i-1];
    end
  end

  // Open and close the frame window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_close <= 1'b0;
    end else begin
      if (end_delay[FLAG_STAGES-1]) begin
        in_frame <= 1'b0;
      end else if (start_delay[FLAG_STAGES-1]) begin
        in_frame <= 1'b1;
      end
      frame_close <= end_delay[FLAG_STAGES-1];
    end
    frame_discard <= discard_delay[FLAG_STAGES-1];
  end

  // Write the offsets from the configuration broadcast
  logic                   cfg_match;
  logic [3:0][7:0]        offset;

  assign cfg_match = cfg_valid_q && cfg_addr_q[3:2] == tile_id_q;

  for (genvar p = 0; p < 4; p++) begin : g_offset
    logic       offset_load;
    logic       offset_clk;
    logic [7:0] offset_q;

    assign offset_load = !rst_n || (cfg_match && cfg_addr_q[1:0] == 2'(p));

    hmg_clk_gate u_gate (
      .clk       (clk),
      .enable    (offset_load),
      .scan_en   (scan_en),
      .gated_clk (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      if (!rst_n) begin
        offset_q <= '0;
      end else begin
        offset_q <= cfg_data_q;
      end
    end

    assign offset[p] = offset_q;
  end

  // Add the offset and drop events outside the window or the bin range
  logic [3:0][BIN_W+1:0]  corrected;
  logic [3:0]             keep;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      corrected[p] = {2'b00, ts_bin_q[p]} + {{2{offset[p][7]}}, offset[p]};
      keep[p] = ts_valid_q[p] && in_frame && corrected[p][BIN_W+1:BIN_W] == 2'b00;
    end
  end

  // Insert the sweep in place of events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= '0;
      s1_sweep <= 1'b0;
    end else begin
      s1_valid <= sweep_active ? 4'hf : keep;
      s1_sweep <= sweep_active;
    end
    for (int p = 0; p < 4; p++) begin
      s1_bin[p] <= sweep_active ? sweep_bin : corrected[p][BIN_W-1:0];
    end
  end

endmodule
