// Pixel histogram unit

module hmg_hist_unit
  import hmg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               s1_valid,
  input  logic [BIN_W-1:0]   s1_bin,
  input  logic               s1_sweep,
  output logic               sweep_valid,
  output logic [COUNT_W-1:0] sweep_count
);

  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  // Read in flight
  logic               read_valid;
  logic [BIN_W-1:0]   read_bin;
  logic               read_sweep;

  // Read data stage
  logic               data_valid;
  logic [BIN_W-1:0]   data_bin;
  logic               data_sweep;
  logic [COUNT_W-1:0] data_count;
  logic               match_write;
  logic               match_older;
  logic               match_oldest;

  // Results in flight
  logic               write_valid;
  logic [BIN_W-1:0]   write_bin;
  logic [COUNT_W-1:0] write_count;
  logic               older_valid;
  logic [BIN_W-1:0]   older_bin;
  logic [COUNT_W-1:0] older_count;
  logic [COUNT_W-1:0] oldest_count;

  logic [COUNT_W-1:0] macro_dout;
  logic [COUNT_W-1:0] forward_count;
  logic [COUNT_W-1:0] next_count;

  // Read on port A, write on port B
  hmg_sram_2p256x16 u_ram (
    .clk          (clk),
    .read_enable  (s1_valid),
    .read_addr    (s1_bin),
    .read_data    (macro_dout),
    .write_enable (write_valid),
    .write_addr   (write_bin),
    .write_data   (write_count)
  );

  // Track the read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= s1_valid;
    end
    read_bin <= s1_bin;
    read_sweep <= s1_sweep;
  end

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    data_count <= macro_dout;
  end

  // Compare against the three older results one stage early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
    data_bin <= read_bin;
    data_sweep <= read_sweep;
    match_write <= data_valid && data_bin == read_bin;
    match_older <= write_valid && write_bin == read_bin;
    match_oldest <= older_valid && older_bin == read_bin;
  end

  // Select the youngest matching count
  always_comb begin
    if (match_write) begin
      forward_count = write_count;
    end else if (match_older) begin
      forward_count = older_count;
    end else if (match_oldest) begin
      forward_count = oldest_count;
    end else begin
      forward_count = data_count;
    end
  end

  // Increment with saturation, or clear behind the sweep
  always_comb begin
    if (data_sweep) begin
      next_count = '0;
    end else if (forward_count == COUNT_MAX) begin
      next_count = COUNT_MAX;
    end else begin
      next_count = forward_count + 1'b1;
    end
  end

  // Keep the results that the macro cannot return yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      write_valid <= data_valid;
      older_valid <= write_valid;
    end
    write_bin <= data_bin;
    write_count <= next_count;
    older_bin <= write_bin;
    older_count <= write_count;
    oldest_count <= older_count;
  end

  // Pass swept counts to the extractor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= data_valid && data_sweep;
    end
    sweep_count <= forward_count;
  end

  // Flag read data that is used although a write to its bin hit the read edge
  read_write_collision : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(data_valid && !match_write && !match_older && !match_oldest
      && $past(s1_valid && write_valid && s1_bin == write_bin, 2))
  );

endmodule
