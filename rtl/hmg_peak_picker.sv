// Peak picker

module hmg_peak_picker
  import hmg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_end,
  input  logic [BIN_W-1:0] in_bin,
  input  logic [TOP_SUM_W-1:0] in_sum,
  output logic peak_done,
  output logic [3:0] peak_valid,
  output logic [3:0][BIN_W-1:0] peak_bin,
  output logic [3:0][TOP_SUM_W-1:0] peak_sum
);

  logic in_entry;
  logic current_valid;
  logic [BIN_W-1:0] current_bin;
  logic [TOP_SUM_W-1:0] current_sum;
  logic previous_valid;
  logic [BIN_W-1:0] previous_bin;
  logic [TOP_SUM_W-1:0] previous_sum;
  logic left_adjacent;
  logic right_adjacent;
  logic [TOP_SUM_W-1:0] left_sum;
  logic [TOP_SUM_W-1:0] right_sum;
  logic is_peak;
  logic candidate_valid;
  logic [BIN_W-1:0] candidate_bin;
  logic [TOP_SUM_W-1:0] candidate_sum;
  logic list_closing;
  logic [3:0] beaten;
  logic [3:0] beaten_above;
  logic [3:0] above_valid;
  logic [3:0][BIN_W-1:0] above_bin;
  logic [3:0][TOP_SUM_W-1:0] above_sum;

  assign in_entry = in_valid && !in_end;

  // Judge the held entry once its right neighbour is known
  assign left_adjacent = previous_valid && {1'b0, previous_bin} + 1'b1 == {1'b0, current_bin};
  assign right_adjacent = in_entry && {1'b0, current_bin} + 1'b1 == {1'b0, in_bin};
  assign left_sum = left_adjacent ? previous_sum : '0;
  assign right_sum = right_adjacent ? in_sum : '0;
  assign is_peak = current_valid && current_sum > left_sum && current_sum >= right_sum;

  // Shift the window along the list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
      candidate_valid <= 1'b0;
      list_closing <= 1'b0;
    end else if (in_valid) begin
      current_valid <= in_entry;
      previous_valid <= in_entry && current_valid;
      candidate_valid <= is_peak;
      list_closing <= in_end;
    end else begin
      candidate_valid <= 1'b0;
      list_closing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      current_bin <= in_bin;
      current_sum <= in_sum;
      previous_bin <= current_bin;
      previous_sum <= current_sum;
      candidate_bin <= current_bin;
      candidate_sum <= current_sum;
    end
  end

  // Insert the candidate into the sorted four, behind equal sums
  for (genvar k = 0; k < 4; k++) begin : g_beaten
    assign beaten[k] = candidate_valid && (!peak_valid[k] || candidate_sum > peak_sum[k]);
  end

  assign beaten_above = {beaten[2:0], 1'b0};
  assign above_valid = {peak_valid[2:0], 1'b0};
  assign above_bin = {peak_bin[2:0], BIN_W'(0)};
  assign above_sum = {peak_sum[2:0], TOP_SUM_W'(0)};

  for (genvar k = 0; k < 4; k++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_valid[k] <= 1'b0;
        peak_bin[k] <= '0;
        peak_sum[k] <= '0;
      end else if (peak_done) begin
        peak_valid[k] <= 1'b0;
        peak_bin[k] <= '0;
        peak_sum[k] <= '0;
      end else if (beaten[k] && !beaten_above[k]) begin
        peak_valid[k] <= 1'b1;
        peak_bin[k] <= candidate_bin;
        peak_sum[k] <= candidate_sum;
      end else if (beaten[k]) begin
        peak_valid[k] <= above_valid[k];
        peak_bin[k] <= above_bin[k];
        peak_sum[k] <= above_sum[k];
      end
    end
  end

  // Flag the peaks final one cycle after the end word, then clear them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
    end else begin
      peak_done <= list_closing;
    end
  end

endmodule
