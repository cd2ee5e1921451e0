// Tile list merge

module hmg_tile_merge
  import hmg_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,

  // Kept clusters of the four pixels
  input  logic [3:0]                                        done,
  input  logic [3:0][K_CLUSTERS-1:0]                        cluster_valid,
  input  logic [3:0][K_CLUSTERS-1:0][BIN_W-1:0]             cluster_bin,
  input  logic [3:0][K_CLUSTERS-1:0][4:0][COUNT_W-1:0]      cluster_count,

  // Tile list
  output logic                                              lst_valid,
  output logic                                              lst_end,
  output logic [BIN_W-1:0]                                  lst_bin,
  output logic [TILE_SUM_W-1:0]                             lst_count,
  input  logic                                              lst_credit
);

  localparam int CREDIT_W = $clog2(LIST_FIFO_DEPTH + 1);

  // Stream heads, one per pixel
  logic [3:0]                 head_valid;
  logic [3:0][BIN_W-1:0]      head_bin;
  logic [3:0][COUNT_W-1:0]    head_count;
  logic [3:0]                 pop;
  logic [3:0]                 load;

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic [K_CLUSTERS-1:0][4:0]             remaining;
    logic [K_CLUSTERS-1:0][4:0]             entries;
    logic [K_CLUSTERS-1:0][4:0]             first;
    logic [K_CLUSTERS-1:0]                  slot_has;
    logic [K_CLUSTERS-1:0][BIN_W-1:0]       slot_bin;
    logic [K_CLUSTERS-1:0][COUNT_W-1:0]     slot_count;
    logic [K_CLUSTERS-1:0]                  pick;
    logic                                   next_valid;
    logic [BIN_W-1:0]                       next_bin;
    logic [COUNT_W-1:0]                     next_count;

    // Mark the non-zero bins of each kept cluster
    always_comb begin
      for (int s = 0; s < K_CLUSTERS; s++) begin
        for (int i = 0; i < 5; i++) begin
          entries[s][i] = cluster_valid[p][s] && cluster_count[p][s][i] != '0;
        end
      end
    end

    // Find the lowest remaining bin of each slot
    always_comb begin
      for (int s = 0; s < K_CLUSTERS; s++) begin
        first[s] = '0;
        slot_bin[s] = '0;
        slot_count[s] = '0;
        for (int i = 4; i >= 0; i--) begin
          if (remaining[s][i]) begin
            first[s] = 5'b00001 << i;
            slot_bin[s] = cluster_bin[p][s] + BIN_W'(i) - BIN_W'(2);
            slot_count[s] = cluster_count[p][s][i];
          end
        end
        slot_has[s] = remaining[s] != '0;
      end
    end

    // Pick the slot with the lowest bin
    // Overlapping clusters hold the same bin with the same count, and both
    // slots are picked and cleared together, so a shared bin leaves once.
    always_comb begin
      next_valid = slot_has != '0;
      next_bin = '0;
      next_count = '0;
      for (int s = 0; s < K_CLUSTERS; s++) begin
        pick[s] = slot_has[s];
        for (int t = 0; t < K_CLUSTERS; t++) begin
          if (t != s && slot_has[t] && slot_bin[t] < slot_bin[s]) begin
            pick[s] = 1'b0;
          end
        end
        next_bin = next_bin | (pick[s] ? slot_bin[s] : '0);
        next_count = next_count | (pick[s] ? slot_count[s] : '0);
      end
    end

    // Load the entries once, then move one to the head per pop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load[p] <= 1'b0;
      end else begin
        load[p] <= done[p];
      end
      if (done[p]) begin
        remaining <= entries;
      end else if (load[p] || pop[p]) begin
        for (int s = 0; s < K_CLUSTERS; s++) begin
          remaining[s] <= remaining[s] & ~(pick[s] ? first[s] : 5'b00000);
        end
      end
      if (load[p] || pop[p]) begin
        head_valid[p] <= next_valid;
        head_bin[p] <= next_bin;
        head_count[p] <= next_count;
      end
    end
  end

  // Count credits for the top list FIFO
  logic                   lst_credit_q;
  logic [CREDIT_W-1:0]    credits;
  logic                   merging;
  logic                   send;

  always_ff @(posedge clk) begin
    lst_credit_q <= lst_credit;
  end

  assign send = merging && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(LIST_FIFO_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(lst_credit_q);
    end
  end

  // Match the lowest head bin across the pixels
  logic [3:0]             match;
  logic                   any_head;
  logic [BIN_W-1:0]       low_bin;
  logic [TILE_SUM_W-1:0]  sum;

  always_comb begin
    any_head = head_valid != '0;
    low_bin = '0;
    sum = '0;
    for (int p = 0; p < 4; p++) begin
      match[p] = head_valid[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p && head_valid[q] && head_bin[q] < head_bin[p]) begin
          match[p] = 1'b0;
        end
      end
      low_bin = low_bin | (match[p] ? head_bin[p] : '0);
      sum = sum + (match[p] ? TILE_SUM_W'(head_count[p]) : '0);
      pop[p] = send && match[p];
    end
  end

  // Follow the last entry with the end word
  // All four extractors finish on one edge, so pixel 0 starts the merge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merging <= 1'b0;
      lst_valid <= 1'b0;
      lst_end <= 1'b0;
    end else begin
      if (load[0]) begin
        merging <= 1'b1;
      end else if (send && !any_head) begin
        merging <= 1'b0;
      end
      lst_valid <= send;
      lst_end <= send && !any_head;
    end
    lst_bin <= low_bin;
    lst_count <= sum;
  end

endmodule
