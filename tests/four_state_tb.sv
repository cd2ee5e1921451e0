// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  import hmg_pkg::*;

  localparam int SETTLE = 16;
  localparam int FRAME_LENGTH = 300;
  localparam int FRAME_NUMBER = 12'h5C3;
  localparam int LIST_LIMIT = 2000;

  // Clocks of short range, free-running from power-up
  logic hclk_a = 1'b0;
  logic hclk_b = 1'b0;
  logic rd_clk = 1'b0;
  logic scan_clk = 1'b0;

  // Read the period before any process starts, so that it heads the log
  function automatic realtime read_hclk_a_period();
    realtime period = 7.5;

    if ($value$plusargs("hclk_a_period_ns=%f", period))
      ;
    $display("hclk_a period %g ns", period);
    return period;
  endfunction

  realtime hclk_a_period = read_hclk_a_period();

  // Split the period into whole picoseconds to keep 6.667 ns exact (3.334 ns low, 3.333 ns high)
  initial begin
    realtime high_time;

    high_time = real'($rtoi(hclk_a_period * 500.0)) / 1000.0;
    forever begin
      #(hclk_a_period - high_time) hclk_a = 1'b1;
      #(high_time) hclk_a = 1'b0;
    end
  end

  initial forever #5.0 hclk_b = ~hclk_b;
  initial begin
    #1.3;
    forever #5.0 rd_clk = ~rd_clk;
  end
  initial forever #20.0 scan_clk = ~scan_clk;

  // Idle inputs, with both resets released at power-up so that every register starts unknown
  logic                  rst_n = 1'b1;
  logic                  rd_rst_n = 1'b1;
  logic                  fs_valid = 1'b0;
  logic [15:0]           fs_data = '0;
  logic                  rd_ready = 1'b1;
  logic [15:0]           ts_valid = '0;
  logic [127:0]          ts_bin = '0;
  wire  [TOP_CHAINS-1:0] scan_out;
  wire                   rd_valid;
  wire  [31:0]           rd_data;

  hmg_top dut (
    .hclk_a    (hclk_a),
    .hclk_b    (hclk_b),
    .rd_clk    (rd_clk),
    .scan_clk  (scan_clk),
    .range_sel (1'b0),
    .rst_n     (rst_n),
    .rd_rst_n  (rd_rst_n),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .fs_valid  (fs_valid),
    .fs_data   (fs_data),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_ready  (rd_ready),
    .ts_valid  (ts_valid),
    .ts_bin    (ts_bin)
  );

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("%t ERROR %s", $time, message);
  endfunction

  // Watch the control outputs once their reset has settled
  bit core_watch = 1'b0;
  bit read_watch = 1'b0;
  int rd_valid_unknown = 0;
  int rd_data_unknown = 0;
  int scan_out_unknown = 0;
  realtime rd_valid_known_at = -1;
  realtime scan_out_known_at = -1;

  always @(rd_valid or posedge rd_clk) begin
    if (rd_valid_known_at < 0 && !$isunknown(rd_valid))
      rd_valid_known_at = $realtime;
    if (read_watch && $isunknown(rd_valid)) begin
      if (rd_valid_unknown == 0)
        fail($sformatf("rd_valid is %b after reset", rd_valid));
      rd_valid_unknown++;
    end
  end

  always @(posedge rd_clk) begin
    if (read_watch && rd_valid === 1'b1 && $isunknown(rd_data)) begin
      if (rd_data_unknown == 0)
        fail($sformatf("rd_data is %h with rd_valid high", rd_data));
      rd_data_unknown++;
    end
  end

  always @(scan_out or posedge hclk_a) begin
    if (scan_out_known_at < 0 && !$isunknown(scan_out))
      scan_out_known_at = $realtime;
    if (core_watch && $isunknown(scan_out)) begin
      if (scan_out_unknown == 0)
        fail($sformatf("scan_out is %b after reset", scan_out));
      scan_out_unknown++;
    end
  end

  // Count the readout words that move
  int words = 0;
  logic [31:0] header;
  logic [31:0] last_word;

  always @(posedge rd_clk) begin
    if (rd_valid === 1'b1 && rd_ready === 1'b1) begin
      if (words == 0)
        header = rd_data;
      last_word = rd_data;
      words++;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge hclk_a);
  endtask

  // Pulse each reset once, the core reset first
  task automatic reset_both();
    core_cycles(4);
    $display("%t core reset asserted, all registers still unknown", $time);
    rst_n = 1'b0;
    core_cycles(8);
    rst_n = 1'b1;
    repeat (4) @(negedge rd_clk);
    $display("%t readout reset asserted", $time);
    rd_rst_n = 1'b0;
    repeat (8) @(negedge rd_clk);
    rd_rst_n = 1'b1;
    fork
      begin
        core_cycles(SETTLE);
        core_watch = 1'b1;
      end
      begin
        repeat (SETTLE) @(negedge rd_clk);
        read_watch = 1'b1;
      end
    join
    $display("%t both resets released and settled, outputs watched from here", $time);
  endtask

  task automatic put_word(logic [3:0] kind, logic [11:0] payload);
    fs_valid = 1'b1;
    fs_data = {kind, payload};
    core_cycles(1);
    fs_valid = 1'b0;
    fs_data = '0;
  endtask

  // Send one frame with a few events on every lane
  task automatic send_frame();
    put_word(WORD_FRAME_START, 12'(FRAME_NUMBER));
    for (int cycle = 1; cycle < FRAME_LENGTH; cycle++) begin
      if (cycle >= 2 * FRAME_DELAY && cycle < FRAME_LENGTH - FRAME_DELAY && cycle % 5 == 0) begin
        ts_valid = '1;
        for (int lane = 0; lane < 16; lane++)
          ts_bin[8 * lane +: 8] = 8'(40 + 16 * (lane % 4) + cycle % 3);
      end else begin
        ts_valid = '0;
        ts_bin = '0;
      end
      core_cycles(1);
    end
    ts_valid = '0;
    ts_bin = '0;
    put_word(WORD_FRAME_END, 12'h000);
  endtask

  initial begin
    int waited;

    $timeformat(-9, 1, " ns", 12);
    waited = 0;

    // Hold the design's assertions off until the reset has reached every register, because
    // their clocks and disable conditions are unknown before that
    $assertoff(0, dut);
    $display("%t power-up in short range, no reset, all registers unknown", $time);
    reset_both();
    $asserton(0, dut);

    $display("%t waiting out the decoder's busy time of %0d cycles", $time, MIN_GAP);
    core_cycles(MIN_GAP + 64);
    $display("%t sending frame %0h, %0d cycles", $time, FRAME_NUMBER, FRAME_LENGTH);
    send_frame();

    $display("%t waiting for the frame at the readout", $time);
    while (waited < LIST_LIMIT && (words < 6 || words < 6 + header[15:7])) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(64);

    $display("rd_valid known from %t, scan_out known from %t", rd_valid_known_at, scan_out_known_at);
    $display("readout: %0d words, header %h", words, header);
    if (words == 0) begin
      fail("no readout word within the time limit");
    end else begin
      if (header[31:28] !== HEADER_MARK || header[27:16] !== 12'(FRAME_NUMBER))
        fail($sformatf("header %h is not frame %0h", header, FRAME_NUMBER));
      if (words != 6 + header[15:7])
        fail($sformatf("%0d words for a list of %0d entries", words, header[15:7]));
    end
    $display("unknown after reset: rd_valid %0d, rd_data with rd_valid %0d, scan_out %0d times",
             rd_valid_unknown, rd_data_unknown, scan_out_unknown);

    if (failures == 0) begin
      $display("TEST PASS");
      $finish;
    end
    $display("TEST FAIL, %0d errors", failures);
    $fatal(1);
  end

endmodule
