// Four-way merge of the tile lists

module hmg_top_merge
  import hmg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] head_valid,
  input  logic [3:0] head_end,
  input  logic [3:0][BIN_W-1:0] head_bin,
  input  logic [3:0][TILE_SUM_W-1:0] head_count,
  output logic [3:0] pop,
  output logic out_valid,
  output logic out_end,
  output logic [BIN_W-1:0] out_bin,
  output logic [TOP_SUM_W-1:0] out_sum
);

  localparam int PAIR_W = TILE_SUM_W + 1;

  logic all_valid;
  logic all_end;
  logic [3:0] active;
  logic [3:0] lowest;
  logic [BIN_W-1:0] lowest_bin;
  logic pick_valid;
  logic pick_end;
  logic [BIN_W-1:0] pick_bin;
  logic [3:0][TILE_SUM_W-1:0] pick_count;
  logic pair_valid;
  logic pair_end;
  logic [BIN_W-1:0] pair_bin;
  logic [PAIR_W-1:0] pair_low;
  logic [PAIR_W-1:0] pair_high;

  // Select loop: every compare runs in parallel so that the pop reaches the
  // FIFO head registers within the cycle
  assign all_valid = &head_valid;
  assign all_end = &head_end;
  assign active = ~head_end;

  for (genvar i = 0; i < 4; i++) begin : g_lowest
    logic [3:0] not_above;

    for (genvar j = 0; j < 4; j++) begin : g_compare
      if (i == j) begin : g_self
        assign not_above[j] = 1'b1;
      end else begin : g_other
        assign not_above[j] = !active[j] || head_bin[i] <= head_bin[j];
      end
    end

    assign lowest[i] = active[i] && (&not_above);
  end

  assign pop = all_valid ? (all_end ? 4'b1111 : lowest) : 4'b0000;

  // Take the bin from any head on the minimum, all of them are equal
  always_comb begin
    lowest_bin = '0;
    for (int i = 0; i < 4; i++) begin
      lowest_bin = lowest_bin | (lowest[i] ? head_bin[i] : '0);
    end
  end

  // Register the picked heads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= all_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_end <= all_end;
    pick_bin <= lowest_bin;
    for (int i = 0; i < 4; i++) begin
      pick_count[i] <= lowest[i] ? head_count[i] : '0;
    end
  end

  // Add pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_end <= pick_end;
    pair_bin <= pick_bin;
    pair_low <= PAIR_W'(pick_count[0]) + PAIR_W'(pick_count[1]);
    pair_high <= PAIR_W'(pick_count[2]) + PAIR_W'(pick_count[3]);
  end

  // Add the pair sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_end <= pair_end;
    out_bin <= pair_bin;
    out_sum <= TOP_SUM_W'(pair_low) + TOP_SUM_W'(pair_high);
  end

endmodule
