// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  import hmg_pkg::*;

`ifdef SCAN_TOP
  localparam int CHAINS = TOP_CHAINS;
`else
  localparam int CHAINS = TILE_CHAINS;
`endif
  localparam int MIN_SHIFT = 64;
  localparam int MARGIN = 8;
  localparam int EXTRA_BITS = 64;
  localparam int RESET_SETTLE = 16;

  // Test clock, 25 MHz
  logic scan_clk = 1'b0;

  initial forever #20.0 scan_clk = ~scan_clk;

  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("%t ERROR %s", $time, message);
  endfunction

`ifdef SCAN_TOP
  // Top in scan mode with every functional clock held low
  logic rd_rst_n = 1'b1;
  wire  rd_valid;
  wire  [31:0] rd_data;

  hmg_top dut (
    .hclk_a    (1'b0),
    .hclk_b    (1'b0),
    .rd_clk    (1'b0),
    .scan_clk  (scan_clk),
    .range_sel (1'b0),
    .rst_n     (rst_n),
    .rd_rst_n  (rd_rst_n),
    .scan_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fs_valid  (1'b0),
    .fs_data   (16'h0000),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_ready  (1'b0),
    .ts_valid  (16'h0000),
    .ts_bin    (128'h0)
  );

  // Watch every tile clock pin from the reset on
  wire [3:0] tile_clk = {dut.u_tile3.clk, dut.u_tile2.clk, dut.u_tile1.clk, dut.u_tile0.clk};
  bit        clock_watch = 1'b0;
  int        clock_unknown [4] = '{0, 0, 0, 0};
  int        clock_edges [4] = '{0, 0, 0, 0};

  for (genvar tile = 0; tile < 4; tile++) begin : g_watch
    always @(tile_clk[tile]) begin
      if (clock_watch) begin
        if ($isunknown(tile_clk[tile])) begin
          if (clock_unknown[tile] == 0)
            fail($sformatf("u_tile%0d/clk is %b after reset", tile, tile_clk[tile]));
          clock_unknown[tile]++;
        end else if (tile_clk[tile] === 1'b1) begin
          clock_edges[tile]++;
        end
      end
    end

    // Catch a clock that goes unknown and stays there between edges
    always @(posedge scan_clk) begin
      if (clock_watch && $isunknown(tile_clk[tile])) begin
        if (clock_unknown[tile] == 0)
          fail($sformatf("u_tile%0d/clk is %b after reset", tile, tile_clk[tile]));
        clock_unknown[tile]++;
      end
    end
  end

  // Reset both domains once from power-up, with scan_clk running
  task automatic power_up();
    $display("%t power-up: hclk_a, hclk_b and rd_clk low, scan_mode high, all state unknown", $time);
    repeat (2) @(negedge scan_clk);
    rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #1;
    clock_watch = 1'b1;
    repeat (4) @(negedge scan_clk);
    rst_n = 1'b1;
    rd_rst_n = 1'b1;
    $display("%t reset pulse done, tile clocks watched from its start", $time);
    repeat (RESET_SETTLE) @(negedge scan_clk);
    $asserton(0, dut);
  endtask

  task automatic report_clocks();
    for (int tile = 0; tile < 4; tile++) begin
      $display("tile %0d clk: %0d rising edges, %0d unknown events after reset", tile,
               clock_edges[tile], clock_unknown[tile]);
      if (clock_edges[tile] < MIN_SHIFT)
        fail($sformatf("u_tile%0d/clk did not run from scan_clk (%0d edges)", tile, clock_edges[tile]));
    end
  endtask

`else
  // Tile alone on the test clock
  hmg_tile dut (
    .clk         (scan_clk),
    .rst_n       (rst_n),
    .tile_id     (2'd0),
    .ts_valid    (4'h0),
    .ts_bin      (32'h0),
    .frm_start   (1'b0),
    .frm_end     (1'b0),
    .frm_discard (1'b0),
    .cfg_valid   (1'b0),
    .cfg_addr    (4'h0),
    .cfg_data    (8'h00),
    .lst_valid   (),
    .lst_end     (),
    .lst_bin     (),
    .lst_count   (),
    .lst_credit  (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  task automatic power_up();
    $display("%t power-up: all state unknown, scan_en high", $time);
    repeat (2) @(negedge scan_clk);
    $asserton(0, dut);
  endtask

  task automatic report_clocks();
  endtask
`endif

  // Expected chain lengths in flops, 0 for a chain that is not stitched
  int expected [CHAINS];
  int longest = MIN_SHIFT;

  // Stimulus and samples, one bit a cycle and chain
  bit   stimulus [CHAINS][$];
  logic low_sample [CHAINS][$];
  logic high_sample [CHAINS][$];
  int   flush_end;
  int   marker_at;
  int   pattern_at;
  int   pattern_bits;

  function automatic bit [31:0] lfsr_next(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Build every chain's input: zeros, one marker bit, zeros, a pseudo-random pattern, zeros
  task automatic build_stimulus();
    bit [31:0] state;

    flush_end = longest + MARGIN;
    marker_at = flush_end;
    pattern_at = marker_at + longest + MARGIN;
    pattern_bits = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < pattern_at + pattern_bits + longest + MARGIN; cycle++) begin
        if (cycle == marker_at) begin
          stimulus[chain].push_back(1'b1);
        end else if (cycle >= pattern_at && cycle < pattern_at + pattern_bits) begin
          state = lfsr_next(state);
          stimulus[chain].push_back(state[0]);
        end else begin
          stimulus[chain].push_back(1'b0);
        end
      end
    end
  endtask

  // Set scan_in at the falling edge and sample scan_out in the middle of both phases
  task automatic shift_all();
    int total = stimulus[0].size();
    bit marker_seen [CHAINS] = '{default: 1'b0};

    $display("%t shifting %0d cycles: flush %0d, marker at %0d, %0d pattern bits at %0d",
             $time, total, flush_end, marker_at, pattern_bits, pattern_at);
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] <= stimulus[chain][cycle];
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        low_sample[chain].push_back(scan_out[chain]);
        if (cycle >= marker_at && !marker_seen[chain] && scan_out[chain] === 1'b1) begin
          marker_seen[chain] = 1'b1;
          $display("%t chain %0d: marker out %0d cycles after it went in", $time, chain, cycle - marker_at);
        end
      end
      @(posedge scan_clk);
      #10;
      for (int chain = 0; chain < CHAINS; chain++)
        high_sample[chain].push_back(scan_out[chain]);
      if (cycle % 1000 == 999)
        $display("%t shifted %0d of %0d cycles", $time, cycle + 1, total);
    end
  endtask

  // Check a chain that stitching has not yet built
  task automatic check_open(int chain);
    int bad = 0;

    for (int cycle = 0; cycle < low_sample[chain].size(); cycle++) begin
      if (low_sample[chain][cycle] !== 1'b0 || high_sample[chain][cycle] !== 1'b0)
        bad++;
    end
    if (bad != 0)
      fail($sformatf("chain %0d: not stitched, but scan_out left 0 in %0d cycles", chain, bad));
    else
      $display("chain %0d: not stitched, scan_out held low and known, ok", chain);
  endtask

  // Measure a stitched chain by its marker, then compare the pattern in both clock phases
  task automatic check_chain(int chain);
    int stale = 0;
    int length = -1;
    int low_errors = 0;
    int high_errors = 0;
    int first_error = -1;

    for (int cycle = expected[chain] + 1; cycle < flush_end; cycle++) begin
      if (low_sample[chain][cycle] !== 1'b0 || high_sample[chain][cycle] !== 1'b0)
        stale++;
    end
    if (stale != 0)
      fail($sformatf("chain %0d: scan_out not a known 0 in %0d cycles after the flush", chain, stale));

    for (int cycle = marker_at; cycle < pattern_at; cycle++) begin
      if (low_sample[chain][cycle] === 1'b1) begin
        length = cycle - marker_at;
        break;
      end
    end
    if (length < 0) begin
      fail($sformatf("chain %0d: marker never reached scan_out within %0d cycles", chain, pattern_at - marker_at));
      return;
    end

    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      int cycle = pattern_at + bit_index;
      if (low_sample[chain][cycle + length] !== stimulus[chain][cycle]) begin
        low_errors++;
        if (first_error < 0)
          first_error = bit_index;
      end
      if (high_sample[chain][cycle + length] !== stimulus[chain][cycle])
        high_errors++;
    end

    $display("chain %0d: marker out after %0d flops, expected %0d, lockup latch holds it through the next high phase: %s",
             chain, length, expected[chain], high_errors == 0 ? "yes" : "no");
    if (length != expected[chain])
      fail($sformatf("chain %0d: length %0d flops, stitching reported %0d", chain, length, expected[chain]));
    if (low_errors != 0)
      fail($sformatf("chain %0d: %0d of %0d pattern bits wrong, first at bit %0d", chain, low_errors,
                     pattern_bits, first_error));
    if (high_errors != 0 && low_errors == 0)
      fail($sformatf("chain %0d: scan_out changed in the high phase in %0d bits, so the lockup half cycle is missing",
                     chain, high_errors));
    if (length == expected[chain] && low_errors == 0 && high_errors == 0)
      $display("chain %0d: %0d-bit pattern out unchanged after %0d flops and a half cycle, ok",
               chain, pattern_bits, length);
  endtask

`ifdef SCAN_CAPTURE
  `include "hmg_tile_chains.svh"

  // Load a pattern, capture once with scan_en low, unload, and hold each flop to its D or its old value
  task automatic check_capture();
    logic [MAP_LONGEST-1:0] d_before [TILE_CHAINS];
    logic [MAP_LONGEST-1:0] q_before [TILE_CHAINS];
    logic [MAP_LONGEST-1:0] d_after [TILE_CHAINS];
    logic [MAP_LONGEST-1:0] q_after [TILE_CHAINS];
    logic                   unload [TILE_CHAINS][MAP_LONGEST];
    bit   [31:0]            state = 32'hcafe_f00d;

    $display("%t capture check: loading %0d cycles", $time, MAP_LONGEST);
    for (int cycle = 0; cycle < MAP_LONGEST; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = lfsr_next(state);
        scan_in[chain] <= state[0];
      end
    end

    // Capture on one rising edge
    @(negedge scan_clk);
    scan_en <= 1'b0;
    #15;
    read_chain_pins(d_before, q_before);
    @(posedge scan_clk);
    #1;
    read_chain_pins(d_after, q_after);
    @(negedge scan_clk);
    scan_en <= 1'b1;
    scan_in <= '0;

    // Unload, the last flop first
    for (int cycle = 0; cycle < MAP_LONGEST; cycle++) begin
      if (cycle > 0)
        @(negedge scan_clk);
      #10;
      for (int chain = 0; chain < CHAINS; chain++)
        unload[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = MAP_LENGTHS[chain];
      int changed = 0;
      int held = 0;
      int wrong = 0;
      int unload_errors = 0;

      if (length != expected[chain])
        fail($sformatf("chain %0d: netlist trace gives %0d flops, stitching reported %0d", chain, length,
                       expected[chain]));
      for (int position = 0; position < length; position++) begin
        if (unload[chain][length - 1 - position] !== q_after[chain][position])
          unload_errors++;
        if (q_after[chain][position] === d_before[chain][position]) begin
          if (d_before[chain][position] !== q_before[chain][position])
            changed++;
        end else if (q_after[chain][position] === q_before[chain][position]) begin
          held++;
        end else begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("chain %0d flop %0d: D %b, Q %b before, Q %b after the capture edge", chain, position,
                           d_before[chain][position], q_before[chain][position], q_after[chain][position]));
        end
      end
      $display("chain %0d capture: %0d flops took a new D, %0d held (clock gated), %0d neither, %0d unload errors",
               chain, changed, held, wrong, unload_errors);
      if (wrong != 0)
        fail($sformatf("chain %0d: %0d flops neither captured D nor held", chain, wrong));
      if (changed == 0)
        fail($sformatf("chain %0d: no flop changed in the capture cycle", chain));
      if (unload_errors != 0)
        fail($sformatf("chain %0d: %0d unloaded bits differ from the captured state", chain, unload_errors));
    end
  endtask
`else
  task automatic check_capture();
  endtask
`endif

  initial begin
    string name;

    $timeformat(-9, 0, " ns", 12);
    // Read the chain lengths that stitching reported
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain])) begin
        $display("ERROR no expected length for chain %0d (+length%0d=N)", chain, chain);
        $display("TEST FAIL");
        $fatal(1);
      end
      if (expected[chain] > longest)
        longest = expected[chain];
    end

    // Hold the design's assertions off until the reset has reached every register, because
    // their clocks and disable conditions are unknown before that
    $assertoff(0, dut);
    power_up();
    build_stimulus();
    shift_all();

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] == 0)
        check_open(chain);
      else
        check_chain(chain);
    end
    report_clocks();
    check_capture();

    if (failures == 0) begin
      $display("TEST PASS");
      $finish;
    end
    $display("TEST FAIL, %0d errors", failures);
    $fatal(1);
  end

endmodule
