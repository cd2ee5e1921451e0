// Broadcast and reset pipeline to the tiles

module hmg_bcast_pipe (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_mode,
  input  logic frm_start,
  input  logic frm_end,
  input  logic frm_discard,
  input  logic cfg_valid,
  input  logic [3:0] cfg_addr,
  input  logic [7:0] cfg_data,
  output logic core_rst_n,
  output logic [3:0] tile_rst_n,
  output logic [3:0] tile_frm_start,
  output logic [3:0] tile_frm_end,
  output logic [3:0] tile_frm_discard,
  output logic [3:0] tile_cfg_valid,
  output logic [3:0][3:0] tile_cfg_addr,
  output logic [3:0][7:0] tile_cfg_data
);

  // Stage 1 is shared at the decoder, stage 2 sits halfway to each tile and
  // stage 3 at the tile pins. Every tile gets all three, so the far tile on
  // the spine sets the latency for all of them.

  logic rst_shared_n;
  logic start_shared;
  logic end_shared;
  logic discard_shared;
  logic cfg_valid_shared;
  logic [3:0] cfg_addr_shared;
  logic [7:0] cfg_data_shared;
  logic [3:0] rst_mid_n;
  logic [3:0] start_mid;
  logic [3:0] end_mid;
  logic [3:0] discard_mid;
  logic [3:0] cfg_valid_mid;
  logic [3:0][3:0] cfg_addr_mid;
  logic [3:0][7:0] cfg_data_mid;
  logic [3:0] core_rst_delay_n;

  // Stage 1
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      rst_shared_n <= 1'b0;
      start_shared <= 1'b0;
      end_shared <= 1'b0;
      discard_shared <= 1'b0;
      cfg_valid_shared <= 1'b0;
    end else begin
      rst_shared_n <= 1'b1;
      start_shared <= frm_start;
      end_shared <= frm_end;
      discard_shared <= frm_discard;
      cfg_valid_shared <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_shared <= cfg_addr;
    cfg_data_shared <= cfg_data;
  end

  // Stages 2 and 3, one copy per tile
  for (genvar t = 0; t < 4; t++) begin : g_tile

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        rst_mid_n[t] <= 1'b0;
        start_mid[t] <= 1'b0;
        end_mid[t] <= 1'b0;
        discard_mid[t] <= 1'b0;
        cfg_valid_mid[t] <= 1'b0;
        tile_rst_n[t] <= 1'b0;
        tile_frm_start[t] <= 1'b0;
        tile_frm_end[t] <= 1'b0;
        tile_frm_discard[t] <= 1'b0;
        tile_cfg_valid[t] <= 1'b0;
      end else begin
        rst_mid_n[t] <= rst_shared_n;
        start_mid[t] <= start_shared;
        end_mid[t] <= end_shared;
        discard_mid[t] <= discard_shared;
        cfg_valid_mid[t] <= cfg_valid_shared;
        tile_rst_n[t] <= rst_mid_n[t];
        tile_frm_start[t] <= start_mid[t];
        tile_frm_end[t] <= end_mid[t];
        tile_frm_discard[t] <= discard_mid[t];
        tile_cfg_valid[t] <= cfg_valid_mid[t];
      end
    end

    always_ff @(posedge clk) begin
      cfg_addr_mid[t] <= cfg_addr_shared;
      cfg_data_mid[t] <= cfg_data_shared;
      tile_cfg_addr[t] <= cfg_addr_mid[t];
      tile_cfg_data[t] <= cfg_data_mid[t];
    end

  end

  // Delay the top's own reset by the three stages plus the tile pin
  // register, so the top and the tiles leave reset on the same edge
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      core_rst_delay_n <= '0;
    end else begin
      core_rst_delay_n <= {core_rst_delay_n[2:0], 1'b1};
    end
  end

  // Bypass the delay in scan mode, because the delay flops sit in a chain and
  // shifted data would otherwise reset the top's registers
  assign core_rst_n = scan_mode ? rst_sync_n : core_rst_delay_n[3];

endmodule
