// Frame buffer, core side

module hmg_frame_buffer
  import hmg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic read_clk,
  input  logic list_valid,
  input  logic list_end,
  input  logic [BIN_W-1:0] list_bin,
  input  logic [TOP_SUM_W-1:0] list_sum,
  input  logic peak_done,
  input  logic [3:0] peak_valid,
  input  logic [3:0][BIN_W-1:0] peak_bin,
  input  logic [3:0][TOP_SUM_W-1:0] peak_sum,
  input  logic frame_done,
  input  logic [FRAME_NUM_W-1:0] frame_number,
  input  logic [7:0] error_count,
  input  logic [7:0] short_count,
  output logic core_req,
  output logic core_ack,
  output logic [1:0] bank_offer,
  input  logic read_req,
  input  logic read_ack,
  input  logic [1:0] bank_release,
  input  logic [1:0] bank_read,
  input  logic [7:0] read_addr,
  output logic [1:0][31:0] bank_dout,
  output logic [1:0][5:0][31:0] bank_words
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    DROP,
    WAIT_PEAKS
  } state_t;

  state_t state;
  logic read_req_seen;
  logic read_ack_seen;
  logic [1:0] release_seen;
  logic link_reset;
  logic write_bank;
  logic bank_free;
  logic take_bank;
  logic list_entry;
  logic [8:0] entry_count;
  logic [7:0] overflow_count;
  logic [1:0] number_level;
  logic [FRAME_NUM_W+23:0] number_first;
  logic [FRAME_NUM_W+23:0] number_second;
  logic [FRAME_NUM_W+23:0] number_entry;
  logic number_push;
  logic number_pop;
  logic [FRAME_NUM_W-1:0] list_number;
  logic [7:0] list_short;
  logic [7:0] list_overflow;
  logic [7:0] list_error;
  logic hand_over;
  logic [1:0] write_enable;
  logic [7:0] write_addr;
  logic [31:0] write_data;
  logic [1:0][FRAME_NUM_W-1:0] header_number;
  logic [1:0][8:0] header_count;
  logic [1:0][7:0] header_short;
  logic [1:0][7:0] header_overflow;
  logic [1:0][7:0] header_error;
  logic [1:0][3:0] header_peak_valid;
  logic [1:0][3:0][BIN_W-1:0] header_peak_bin;
  logic [1:0][3:0][TOP_SUM_W-1:0] header_peak_sum;

  // Bring the readout's handshake into the core domain
  hmg_sync u_sync_read_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_req),
    .q(read_req_seen)
  );

  hmg_sync u_sync_read_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_ack),
    .q(read_ack_seen)
  );

  hmg_sync u_sync_release0 (
    .clk(clk),
    .rst_n(rst_n),
    .d(bank_release[0]),
    .q(release_seen[0])
  );

  hmg_sync u_sync_release1 (
    .clk(clk),
    .rst_n(rst_n),
    .d(bank_release[1]),
    .q(release_seen[1])
  );

  // Hold the core's reset request until the readout answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req <= 1'b1;
    end else if (read_ack_seen) begin
      core_req <= 1'b0;
    end
  end

  // Answer the readout's reset request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= read_req_seen;
    end
  end

  // Stay in link reset until both acknowledgments have fallen
  assign link_reset = core_req || read_ack_seen || read_req_seen || core_ack;

  // Take banks in turn, so the readout finds them in frame order
  assign bank_free = !bank_offer[write_bank] && !release_seen[write_bank];
  assign take_bank = state == IDLE && list_valid && !link_reset && bank_free;
  assign list_entry = list_valid && !list_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (list_entry) begin
            state <= take_bank ? WRITE : DROP;
          end else if (take_bank) begin
            state <= WAIT_PEAKS;
          end
        end
        WRITE: begin
          if (list_valid && list_end) begin
            state <= link_reset ? IDLE : WAIT_PEAKS;
          end else if (link_reset) begin
            state <= DROP;
          end
        end
        DROP: begin
          if (list_valid && list_end) begin
            state <= IDLE;
          end
        end
        default: begin
          if (peak_done || link_reset) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Count lists that found no free bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (state == IDLE && list_valid && !take_bank && overflow_count != 8'hFF) begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

  // Write the list entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      write_enable <= '0;
    end else begin
      write_enable[0] <= list_entry && !write_bank && (take_bank || (state == WRITE && !link_reset));
      write_enable[1] <= list_entry && write_bank && (take_bank || (state == WRITE && !link_reset));
      if (take_bank) begin
        entry_count <= 9'(list_entry);
      end else if (state == WRITE && list_entry) begin
        entry_count <= entry_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= take_bank ? 8'h00 : entry_count[7:0];
    write_data <= {4'h0, list_bin, list_sum};
  end

  // Queue frame numbers until their lists end
  // The counters travel with the number, because the counts word shows them as they stood at
  // the accepted frame end and not at hand-over.
  assign number_entry = {frame_number, short_count, overflow_count, error_count};
  assign number_push = frame_done && (number_level != 2'd2 || number_pop);
  assign number_pop = list_valid && list_end && number_level != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number_level <= '0;
    end else begin
      number_level <= number_level + 2'(number_push) - 2'(number_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (number_pop) begin
      number_first <= number_second;
      {list_number, list_short, list_overflow, list_error} <= number_first;
    end
    if (number_push && (number_level == 2'd0 || (number_level == 2'd1 && number_pop))) begin
      number_first <= number_entry;
    end else if (number_push) begin
      number_second <= number_entry;
    end
  end

  // Hand the bank over once the peaks are final
  assign hand_over = state == WAIT_PEAKS && peak_done && !link_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      bank_offer <= '0;
    end else if (link_reset) begin
      write_bank <= 1'b0;
      bank_offer <= '0;
    end else begin
      if (hand_over) begin
        write_bank <= !write_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (hand_over && write_bank == b[0]) begin
          bank_offer[b] <= 1'b1;
        end else if (release_seen[b]) begin
          bank_offer[b] <= 1'b0;
        end
      end
    end
  end

  // Header and peak registers of each bank, left unreset because every
  // field is written before the bank is offered
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (hand_over && write_bank == b[0]) begin
        header_number[b] <= list_number;
        header_count[b] <= entry_count;
        header_short[b] <= list_short;
        header_overflow[b] <= list_overflow;
        header_error[b] <= list_error;
        header_peak_valid[b] <= peak_valid;
        header_peak_bin[b] <= peak_bin;
        header_peak_sum[b] <= peak_sum;
      end
    end

    assign bank_words[b][0] = {HEADER_MARK, header_number[b], header_count[b], 7'h00};
    assign bank_words[b][1] = {header_short[b], header_overflow[b], header_error[b], 8'h00};

    for (genvar k = 0; k < 4; k++) begin : g_peak
      assign bank_words[b][2+k] = {header_peak_valid[b][k], 3'b000, header_peak_bin[b][k], header_peak_sum[b][k]};
    end
  end

  // Frame buffer SRAMs
  hmg_sram_2p256x32 u_bank0 (
    .a_clk(clk),
    .a_write(write_enable[0]),
    .a_addr(write_addr),
    .a_din(write_data),
    .b_clk(read_clk),
    .b_read(bank_read[0]),
    .b_addr(read_addr),
    .b_dout(bank_dout[0])
  );

  hmg_sram_2p256x32 u_bank1 (
    .a_clk(clk),
    .a_write(write_enable[1]),
    .a_addr(write_addr),
    .a_din(write_data),
    .b_clk(read_clk),
    .b_read(bank_read[1]),
    .b_addr(read_addr),
    .b_dout(bank_dout[1])
  );

endmodule
