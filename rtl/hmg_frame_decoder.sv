// Frame-stream decoder

module hmg_frame_decoder
  import hmg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fs_valid,
  input  logic [15:0] fs_data,
  output logic frm_start,
  output logic frm_end,
  output logic frm_discard,
  output logic cfg_valid,
  output logic [3:0] cfg_addr,
  output logic [7:0] cfg_data,
  output logic frame_done,
  output logic [FRAME_NUM_W-1:0] frame_number,
  output logic [7:0] error_count,
  output logic [7:0] short_count
);

  localparam int GAP_W = $clog2(MIN_GAP + 1);
  localparam int LENGTH_W = $clog2(MIN_FRAME + 1);

  logic word_valid;
  logic [15:0] word;
  logic [3:0] word_type;
  logic in_frame;
  logic [GAP_W-1:0] busy_count;
  logic [LENGTH_W-1:0] frame_length;
  logic [FRAME_NUM_W-1:0] current_number;
  logic address_pending;
  logic [7:0] pending_address;
  logic is_start;
  logic is_end;
  logic is_address;
  logic is_data;
  logic start_accept;
  logic end_accept;
  logic short_frame;
  logic write_accept;
  logic truncated;
  logic refused;
  logic [1:0] error_step;
  logic [8:0] error_sum;

  // Register the frame stream at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fs_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= fs_data;
  end

  // Classify the word
  assign word_type = word[15:12];
  assign is_start = word_valid && word_type == WORD_FRAME_START;
  assign is_end = word_valid && word_type == WORD_FRAME_END;
  assign is_address = word_valid && word_type == WORD_CFG_ADDR;
  assign is_data = word_valid && word_type == WORD_CFG_DATA;

  // Decide acceptance
  assign start_accept = is_start && !in_frame && busy_count == '0;
  assign end_accept = is_end && in_frame;
  assign short_frame = frame_length < LENGTH_W'(MIN_FRAME);
  assign write_accept = is_data && address_pending && !in_frame;
  assign truncated = word_valid && address_pending && !is_data;

  // Count refused words
  assign refused = (is_start && !start_accept)
                || (is_end && !end_accept)
                || (is_data && !write_accept)
                || (word_valid && !is_start && !is_end && !is_address && !is_data);
  assign error_step = 2'(refused) + 2'(truncated);
  assign error_sum = 9'(error_count) + 9'(error_step);

  // Track the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (start_accept) begin
      in_frame <= 1'b1;
    end else if (end_accept) begin
      in_frame <= 1'b0;
    end
  end

  // Hold off FRAME_START for MIN_GAP cycles after reset and after each FRAME_END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= GAP_W'(MIN_GAP);
    end else if (end_accept) begin
      busy_count <= GAP_W'(MIN_GAP - 1);
    end else if (busy_count != '0) begin
      busy_count <= busy_count - 1'b1;
    end
  end

  // Measure the frame up to MIN_FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_length <= '0;
    end else if (start_accept) begin
      frame_length <= LENGTH_W'(1);
    end else if (in_frame && short_frame) begin
      frame_length <= frame_length + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      current_number <= word[FRAME_NUM_W-1:0];
    end
  end

  // Hold the address word of a configuration write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_pending <= 1'b0;
    end else if (word_valid) begin
      address_pending <= is_address;
    end
  end

  always_ff @(posedge clk) begin
    if (is_address) begin
      pending_address <= word[7:0];
    end
  end

  // Issue frame and configuration pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_start <= 1'b0;
      frm_end <= 1'b0;
      frm_discard <= 1'b0;
      cfg_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frm_start <= start_accept;
      frm_end <= end_accept;
      frm_discard <= end_accept && short_frame;
      cfg_valid <= write_accept && pending_address[7:4] == 4'h0;
      frame_done <= end_accept && !short_frame;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= pending_address[3:0];
    cfg_data <= word[7:0];
    frame_number <= current_number;
  end

  // Count refused words and short frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (error_sum[8]) begin
      error_count <= 8'hFF;
    end else begin
      error_count <= error_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_count <= '0;
    end else if (end_accept && short_frame && short_count != 8'hFF) begin
      short_count <= short_count + 1'b1;
    end
  end

endmodule
