// Cluster extractor

module hmg_cluster_extract
  import hmg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 sweep_keep,
  input  logic                                 sweep_valid,
  input  logic [COUNT_W-1:0]                   sweep_count,
  output logic                                 done,
  output logic [K_CLUSTERS-1:0]                cluster_valid,
  output logic [K_CLUSTERS-1:0][BIN_W-1:0]     cluster_bin,
  output logic [K_CLUSTERS-1:0][4:0][COUNT_W-1:0] cluster_count
);

  // Steps 256 to 258 feed zeros past the last bin
  localparam logic [8:0] FIRST_CENTER = 9'd3;
  localparam logic [8:0] LAST_STEP = 9'd258;

  logic                     start;
  logic                     active;
  logic [8:0]               step;
  logic                     stepping;

  assign start = sweep_valid && sweep_keep && !active;
  assign stepping = active && step != LAST_STEP;

  // Sequence the steps of one sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (active && step == LAST_STEP) begin
        active <= 1'b0;
      end
      done <= active && step == LAST_STEP;
    end
  end

  // Gate the window sums to the sweep
  logic                     window_load;
  logic                     window_clk;
  logic [5:0][COUNT_W-1:0]  recent;
  logic [WINDOW_W-1:0]      window_next;
  logic [WINDOW_W-1:0]      window_prev;
  logic [WINDOW_W-1:0]      window_prev2;
  logic [COUNT_W-1:0]       new_count;

  assign window_load = start || stepping;

  hmg_clk_gate u_window_gate (
    .clk       (clk),
    .enable    (window_load),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  assign new_count = sweep_valid ? sweep_count : '0;

  // Hold c(x) to c(x-5), W(x-2), W(x-3) and W(x-4) after step x
  always_ff @(posedge window_clk) begin
    if (start) begin
      step <= '0;
      recent <= {{5{{COUNT_W{1'b0}}}}, new_count};
      window_next <= {{(WINDOW_W-COUNT_W){1'b0}}, new_count};
      window_prev <= '0;
      window_prev2 <= '0;
    end else begin
      step <= step + 1'b1;
      recent <= {recent[4:0], new_count};
      window_next <= window_next + WINDOW_W'(new_count) - WINDOW_W'(recent[4]);
      window_prev <= window_next;
      window_prev2 <= window_prev;
    end
  end

  // Test bin step-3 as a local maximum
  logic                     candidate;
  logic [BIN_W-1:0]         center;
  logic [WINDOW_W-1:0]      left_sum;
  logic [WINDOW_W-1:0]      right_sum;

  assign center = step[BIN_W-1:0] - FIRST_CENTER[BIN_W-1:0];
  assign left_sum = step == FIRST_CENTER ? '0 : window_prev2;
  assign right_sum = step == LAST_STEP ? '0 : window_next;
  assign candidate = active && step >= FIRST_CENTER && window_prev != '0
                     && window_prev > left_sum && window_prev >= right_sum;

  // Insert into the kept list, strongest first, earlier bin first on a tie
  logic [K_CLUSTERS-1:0][WINDOW_W-1:0]    cluster_sum;
  logic [K_CLUSTERS-1:0]                  stronger;
  logic [K_CLUSTERS-1:0]                  take_new;
  logic [K_CLUSTERS-1:0]                  above_valid;
  logic [K_CLUSTERS-1:0][WINDOW_W-1:0]    above_sum;
  logic [K_CLUSTERS-1:0][BIN_W-1:0]       above_bin;
  logic [K_CLUSTERS-1:0][4:0][COUNT_W-1:0] above_count;

  always_comb begin
    for (int j = 0; j < K_CLUSTERS; j++) begin
      stronger[j] = cluster_valid[j] && cluster_sum[j] >= window_prev;
    end
    take_new[0] = 1'b1;
    above_valid[0] = 1'b0;
    above_sum[0] = '0;
    above_bin[0] = '0;
    above_count[0] = '0;
    for (int j = 1; j < K_CLUSTERS; j++) begin
      take_new[j] = stronger[j-1];
      above_valid[j] = cluster_valid[j-1];
      above_sum[j] = cluster_sum[j-1];
      above_bin[j] = cluster_bin[j-1];
      above_count[j] = cluster_count[j-1];
    end
  end

  for (genvar j = 0; j < K_CLUSTERS; j++) begin : g_slot
    logic                     slot_load;
    logic                     slot_clk;
    logic                     slot_valid;
    logic [WINDOW_W-1:0]      slot_sum;
    logic [BIN_W-1:0]         slot_bin;
    logic [4:0][COUNT_W-1:0]  slot_count;

    assign slot_load = start || (candidate && !stronger[j]);

    hmg_clk_gate u_gate (
      .clk       (clk),
      .enable    (slot_load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    // Take the new cluster or shift down the one above
    always_ff @(posedge slot_clk) begin
      if (take_new[j]) begin
        slot_valid <= !start;
        slot_sum <= window_prev;
        slot_bin <= center;
        for (int i = 0; i < 5; i++) begin
          slot_count[i] <= recent[5-i];
        end
      end else begin
        slot_valid <= !start && above_valid[j];
        slot_sum <= above_sum[j];
        slot_bin <= above_bin[j];
        slot_count <= above_count[j];
      end
    end

    assign cluster_valid[j] = slot_valid;
    assign cluster_sum[j] = slot_sum;
    assign cluster_bin[j] = slot_bin;
    assign cluster_count[j] = slot_count;
  end

endmodule
