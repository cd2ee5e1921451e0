// Range switch testbench

`timescale 1ns / 1ps

`ifndef FB_CLOCK0
`define FB_CLOCK0 dut.u_fb.u_bank0.a_clk
`endif
`ifndef FB_CLOCK1
`define FB_CLOCK1 dut.u_fb.u_bank1.a_clk
`endif

module mode_switch_tb;

  import hmg_pkg::*;

  localparam int LANES = 16;
  localparam int DELAY = FRAME_DELAY;
  localparam int GAP = 280;
  localparam int QUIET_BEFORE = 8;
  localparam int SETTLE_CYCLES = 20;
  localparam int PINS = 6;
  localparam int KINDS = 4;
  localparam int SWITCH_LIMIT = 64;
  localparam realtime LONG_PERIOD = 10.0;

  // Short-range period and the shortest phase allowed, both set from +hclk_a_period_ns at time 0.
  // SHORT_PERIOD keeps its constant's name because the release patches in eco/ match a line that reads it.
  realtime SHORT_PERIOD = 7.5;
  realtime phase_limit = 3.75;

  // Quiet cycles of the new clock after a change: hclk_a reaches the tree at most 3.5 hclk_b cycles and 4 of its own
  // after a switch back to short range, and traffic stays low for 8 cycles more (17 at 7.5 ns, 18 at 6.667 ns)
  int quiet_after = 17;

  // Clocks
  logic hclk_a = 1'b0;
  logic hclk_b = 1'b0;
  logic rd_clk = 1'b0;
  logic scan_clk = 1'b0;
  realtime hclk_b_offset = 0.9;
  int clock_seed = 1;

  // Split the period into whole picoseconds to keep 6.667 ns exact (3.334 ns low, 3.333 ns high)
  initial begin
    realtime high_time;

    if ($value$plusargs("hclk_a_period_ns=%f", SHORT_PERIOD))
      ;
    phase_limit = SHORT_PERIOD / 2.0;
    quiet_after = $rtoi($ceil((3.5 * LONG_PERIOD + 4.0 * SHORT_PERIOD) / SHORT_PERIOD - 0.001)) + 8;
    high_time = real'($rtoi(SHORT_PERIOD * 500.0)) / 1000.0;
    forever begin
      #(SHORT_PERIOD - high_time) hclk_a = 1'b1;
      #(high_time) hclk_a = 1'b0;
    end
  end

  // Start hclk_b at a phase drawn from the seed, off the 1.25 ns grid of hclk_a edges modulo 5 ns,
  // so that no hclk_b edge meets an hclk_a edge and each seed gives a different phase relation.
  // The grid holds only at 7.5 ns, and at other periods an hclk_b edge can meet an hclk_a edge.
  initial begin
    if ($value$plusargs("seed=%d", clock_seed))
      ;
    void'($urandom(clock_seed + 1000));
    hclk_b_offset = 1.25 * real'($urandom_range(0, 7)) + 0.01 * real'($urandom_range(5, 120));
    #(hclk_b_offset);
    forever #(LONG_PERIOD / 2.0) hclk_b = ~hclk_b;
  end
  initial begin
    #1.3;
    forever #5.0 rd_clk = ~rd_clk;
  end
  initial forever #20.0 scan_clk = ~scan_clk;

  // Ports
  logic         range_sel = 1'b0;
  logic         rst_n = 1'b1;
  logic         rd_rst_n = 1'b1;
  logic         fs_valid = 1'b0;
  logic [15:0]  fs_data = '0;
  logic         rd_ready = 1'b0;
  logic [15:0]  ts_valid = '0;
  logic [127:0] ts_bin = '0;
  wire  [9:0]   scan_out;
  wire          rd_valid;
  wire  [31:0]  rd_data;

  hmg_top dut (
    .hclk_a    (hclk_a),
    .hclk_b    (hclk_b),
    .rd_clk    (rd_clk),
    .scan_clk  (scan_clk),
    .range_sel (range_sel),
    .rst_n     (rst_n),
    .rd_rst_n  (rd_rst_n),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (10'h000),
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
  int seed = 1;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  // Clock pins under watch

  wire [PINS-1:0] pins = {`FB_CLOCK1, `FB_CLOCK0, dut.u_tile3.clk, dut.u_tile2.clk, dut.u_tile1.clk,
                          dut.u_tile0.clk};
  string pin_names [PINS] = '{"u_tile0/clk", "u_tile1/clk", "u_tile2/clk", "u_tile3/clk",
                              "u_fb/u_bank0 A_CLK", "u_fb/u_bank1 A_CLK"};
  string kind_names [KINDS] = '{"short range", "long range", "switch to long", "switch to short"};

  typedef enum int {KIND_SHORT, KIND_LONG, KIND_TO_LONG, KIND_TO_SHORT} kind_t;

  // Shortest phases per pin and kind, and per switch
  bit watching = 1'b0;
  realtime last_edge [PINS];
  realtime shortest_high [PINS][KINDS];
  realtime shortest_low [PINS][KINDS];
  realtime switch_high [PINS];
  realtime switch_low [PINS];
  int phase_count [KINDS];
  int short_phases = 0;

  // Switch window, open from the change until the tree has settled on the new clock
  bit receiver_long = 1'b0;
  int switches = 0;
  realtime window_start = -1.0;
  realtime window_end = -1.0;
  bit window_open = 1'b0;
  kind_t window_kind = KIND_TO_LONG;
  realtime tree_stop_longest = 0.0;
  realtime tree_stop_worst = 0.0;
  longint tree_edges = 0;

  function automatic kind_t phase_kind(realtime start, realtime stop);
    if (window_start >= 0.0 && stop >= window_start && (window_open || start < window_end))
      return window_kind;
    return receiver_long ? KIND_LONG : KIND_SHORT;
  endfunction

  function automatic void take_phase(int pin, bit was_high, realtime start, realtime stop);
    realtime width = stop - start;
    kind_t kind = phase_kind(start, stop);

    phase_count[kind]++;
    if (was_high) begin
      if (width < shortest_high[pin][kind])
        shortest_high[pin][kind] = width;
    end else begin
      if (width < shortest_low[pin][kind])
        shortest_low[pin][kind] = width;
    end
    if (kind == window_kind && window_start >= 0.0 && stop >= window_start) begin
      if (was_high && width < switch_high[pin])
        switch_high[pin] = width;
      if (!was_high && width < switch_low[pin])
        switch_low[pin] = width;
    end

    // Allow 1 ps, the time step, because a half period of 3.3335 ns is built from 3.333 and 3.334 ns phases
    if (width < phase_limit - 0.001) begin
      short_phases++;
      fail($sformatf("short %s phase of %0.3f ns at %s (%s), from %0.3f ns to %0.3f ns",
                     was_high ? "high" : "low", width, pin_names[pin], kind_names[kind], start, stop));
    end
  endfunction

  // Keep the longest time without a tile0 clock edge inside the switch window
  function automatic void note_tree_pause(realtime pause);
    if (pause > tree_stop_longest)
      tree_stop_longest = pause;
  endfunction

  for (genvar pin = 0; pin < PINS; pin++) begin : watch
    always @(pins[pin]) begin
      if (pin == 0 && window_open)
        note_tree_pause($realtime - (last_edge[0] > window_start ? last_edge[0] : window_start));
      if (watching) begin
        if ($isunknown(pins[pin]))
          fail($sformatf("%s is %b", pin_names[pin], pins[pin]));
        else
          take_phase(pin, !pins[pin], last_edge[pin], $realtime);
      end
      last_edge[pin] = $realtime;
    end
  end

  always @(posedge dut.u_tile0.clk)
    tree_edges++;


  function automatic void clear_switch_minimum();
    foreach (switch_high[pin]) begin
      switch_high[pin] = 1.0e9;
      switch_low[pin] = 1.0e9;
    end
  endfunction

  // Receiver side

  int cycle = 0;
  logic         next_fs_valid = 1'b0;
  logic [15:0]  next_fs_data = '0;
  logic [15:0]  next_ts_valid = '0;
  logic [127:0] next_ts_bin = '0;
  logic         next_rst_n = 1'b1;
  realtime traffic_end = 0.0;
  realtime traffic_hold = 0.0;
  realtime quiet_until = 0.0;

  // Drive one receiver cycle on the falling edge of the receiver's own clock
  task automatic step();
    bit busy;
    if (receiver_long)
      @(negedge hclk_b);
    else
      @(negedge hclk_a);
    busy = next_fs_valid || next_ts_valid != '0;
    if (busy && $realtime < quiet_until)
      fail($sformatf("testbench drove traffic %0.3f ns inside the switch window", quiet_until - $realtime));
    if (fs_valid || ts_valid != '0)
      traffic_end = $realtime;
    rst_n = next_rst_n;
    fs_valid = next_fs_valid;
    fs_data = next_fs_valid ? next_fs_data : 16'($urandom);
    ts_valid = next_ts_valid;
    for (int lane = 0; lane < LANES; lane++)
      ts_bin[8 * lane +: 8] = next_ts_valid[lane] ? next_ts_bin[8 * lane +: 8] : 8'($urandom);
    cycle++;
    next_fs_valid = 1'b0;
    next_ts_valid = '0;
  endtask

  task automatic idle(int count);
    repeat (count) step();
  endtask

  function automatic void put_word(logic [15:0] word);
    next_fs_valid = 1'b1;
    next_fs_data = word;
  endfunction

  function automatic void put_event(int lane, int bin);
    next_ts_valid[lane] = 1'b1;
    next_ts_bin[8 * lane +: 8] = 8'(bin);
  endfunction

  // Frame plan and model

  hmg_frame_ref expected [$];
  logic signed [7:0] offsets [LANES];
  int centres [LANES][3];
  int centre_count [LANES];
  int frame_counter = 'h400;
  int frames_sent = 0;

  typedef struct {
    int length;
    int gap;
    int change_at;
    bit to_long;
    bit cfg_before;
    bit cfg_after;
    bit readout_pulse;
  } plan_t;

  function automatic void plan_centres();
    for (int lane = 0; lane < LANES; lane++) begin
      centre_count[lane] = $urandom_range(1, 3);
      for (int index = 0; index < 3; index++)
        centres[lane][index] = $urandom_range(24, 231);
    end
  endfunction

  // Stage all 16 lanes of one in-frame cycle and count them into the frame
  function automatic void stage_events(hmg_frame_ref frame, int index, logic signed [7:0] frame_offsets [LANES]);
    int pattern [8] = '{0, 1, 2, 2, 2, 3, 4, 2};
    int bin;
    for (int lane = 0; lane < LANES; lane++) begin
      bin = centres[lane][(index / 8) % centre_count[lane]] - 2 + pattern[index % 8];
      put_event(lane, bin);
      frame.add_event(lane, bin + int'(frame_offsets[lane]));
    end
  endfunction

  // Pick the lane and offset of the next configuration write
  int cfg_lane = 0;
  logic signed [7:0] cfg_value = '0;

  function automatic void choose_write();
    cfg_lane = $urandom_range(0, LANES - 1);
    cfg_value = 8'($urandom_range(0, 32) - 16);
  endfunction

  // Change range_sel at a random point of the old clock's cycle
  task automatic change_range(bit to_long, bit readout_pulse);
    realtime old_period = receiver_long ? LONG_PERIOD : SHORT_PERIOD;
    realtime new_period = to_long ? LONG_PERIOD : SHORT_PERIOD;
    realtime offset = old_period * real'($urandom_range(1, 99)) / 100.0;
    realtime change_time;

    #(offset);
    change_time = $realtime;
    if (traffic_end > change_time - QUIET_BEFORE * old_period + 0.0005)
      fail($sformatf("traffic ended %0.3f ns before the change, under %0d old cycles",
                     change_time - traffic_end, QUIET_BEFORE));
    if (fs_valid || ts_valid != '0)
      fail("traffic driven at the change");
    clear_switch_minimum();
    tree_stop_longest = 0.0;
    window_kind = to_long ? KIND_TO_LONG : KIND_TO_SHORT;
    window_start = change_time;
    window_open = 1'b1;
    range_sel = to_long;
    receiver_long = to_long;
    switches++;
    quiet_until = change_time + quiet_after * new_period;
    fork
      close_window(switches, change_time + SETTLE_CYCLES * new_period);
      if (readout_pulse)
        pulse_readout_reset(change_time);
    join_none
  endtask

  task automatic close_window(int number, realtime stop);
    string line;
    #(stop - $realtime);
    window_open = 1'b0;
    window_end = stop;
    if (tree_stop_longest > tree_stop_worst)
      tree_stop_worst = tree_stop_longest;
    line = $sformatf("[%0t] switch %0d %s: tree stopped %0.2f ns, shortest high/low", $time, number,
                     window_kind == KIND_TO_LONG ? "to long" : "to short", tree_stop_longest);
    for (int pin = 0; pin < PINS; pin++)
      line = {line, $sformatf(" %0.2f/%0.2f", switch_high[pin], switch_low[pin])};
    $display("%s", line);
  endtask

  // Pulse rd_rst_n for 5 ns once the core tree has stopped for the switch
  task automatic pulse_readout_reset(realtime change_time);
    while ($realtime - last_edge[0] < LONG_PERIOD / 2.0 + 1.0 && $realtime - change_time < 120.0)
      #0.25;
    if ($realtime - change_time >= 120.0) begin
      fail("the core tree never stopped after the change");
      return;
    end
    $display("[%0t] rd_rst_n pulse of 5 ns while the core tree is stopped", $time);
    rd_rst_n = 1'b0;
    #5.0;
    rd_rst_n = 1'b1;
  endtask

  // Tree edges per gap
  longint gap_start_edges = 0;
  longint gap_edges_least = 1 << 30;
  bit gap_switched = 1'b0;

  // Send one frame with sustained events, then its gap with an optional switch

  task automatic send_frame(plan_t plan);
    hmg_frame_ref frame;
    logic signed [7:0] frame_offsets [LANES];
    int number = frame_counter;
    int gap_step;
    string note = "";

    frame_counter = (frame_counter + 1) % 4096;
    frame = new(number);
    frame_offsets = offsets;
    plan_centres();
    if (plan.cfg_before || plan.cfg_after)
      choose_write();

    for (int c = 0; c < plan.length + plan.gap; c++) begin
      gap_step = c - plan.length;

      // Frame words and events
      if (c == 0) begin
        put_word({WORD_FRAME_START, 12'(number)});
      end else if (c == plan.length) begin
        put_word({WORD_FRAME_END, 12'h000});
      end
      if (c >= DELAY && c < plan.length + DELAY)
        stage_events(frame, c - DELAY, frame_offsets);

      // Configuration write ending exactly QUIET_BEFORE old cycles before the change
      if (plan.cfg_before && gap_step == plan.change_at - QUIET_BEFORE - 2)
        put_word({WORD_CFG_ADDR, 4'h0, 8'(cfg_lane)});
      if (plan.cfg_before && gap_step == plan.change_at - QUIET_BEFORE - 1) begin
        put_word({WORD_CFG_DATA, 4'h0, cfg_value});
        offsets[cfg_lane] = cfg_value;
      end

      // Configuration write in the first cycles allowed after the change
      if (plan.cfg_after && gap_step == plan.change_at + quiet_after + 1)
        put_word({WORD_CFG_ADDR, 4'h0, 8'(cfg_lane ^ 5)});
      if (plan.cfg_after && gap_step == plan.change_at + quiet_after + 2) begin
        put_word({WORD_CFG_DATA, 4'h0, -cfg_value});
        offsets[cfg_lane ^ 5] = -cfg_value;
      end

      step();

      if (c == 0 && frames_sent > 0)
        report_gap_edges();
      if (gap_step == 0)
        gap_start_edges = tree_edges;
      if (c == plan.length + DELAY) begin
        frame.compute(K_CLUSTERS);
        expected.push_back(frame);
      end
      if (plan.change_at >= 0 && gap_step == plan.change_at)
        change_range(plan.to_long, plan.readout_pulse);
    end

    if (plan.change_at >= 0)
      note = $sformatf(", switch to %s after gap cycle %0d%s%s%s", plan.to_long ? "long" : "short",
                       plan.change_at, plan.cfg_before ? ", write before" : "",
                       plan.cfg_after ? ", write after" : "", plan.readout_pulse ? ", rd_rst_n pulse" : "");
    $display("[%0t] frame %03h sent: %0d cycles, gap %0d%s", $time, number, plan.length, plan.gap, note);
    frames_sent++;
    gap_switched = plan.change_at >= 0;
  endtask

  // Check the tree edges from the FRAME_END edge to the FRAME_START edge

  function automatic void report_gap_edges();
    longint edges = tree_edges - gap_start_edges;
    if (gap_switched && edges < gap_edges_least)
      gap_edges_least = edges;
    if (edges < MIN_GAP)
      fail($sformatf("only %0d tree edges between FRAME_END and FRAME_START, busy time is %0d", edges, MIN_GAP));
  endfunction

  task automatic frame_with_switch(int change_at, bit cfg_before, bit cfg_after, int gap = GAP,
                                   bit readout_pulse = 1'b0);
    plan_t plan;
    plan.length = $urandom_range(MIN_FRAME, 320);
    plan.gap = gap;
    plan.change_at = change_at;
    plan.to_long = !receiver_long;
    plan.cfg_before = cfg_before;
    plan.cfg_after = cfg_after;
    plan.readout_pulse = readout_pulse;
    send_frame(plan);
  endtask

  // Sample the readout on the falling edge and move a word on the next rising edge

  bit sample_valid = 1'b0;
  logic [31:0] sample_data = '0;
  bit sample_moves = 1'b0;
  int position = 0;
  int frame_length = 0;
  int frames_received = 0;
  int frames_matched = 0;
  bit frame_clean = 1'b0;
  int failures_at_header = 0;
  hmg_frame_ref reading;

  function automatic void take_word(logic [31:0] word);
    if (position == 0) begin
      reading = expected.size() > 0 ? expected.pop_front() : null;
      if (reading == null) begin
        fail($sformatf("unexpected word %08h, no frame outstanding", word));
        return;
      end
      failures_at_header = failures;
      frame_length = 6 + int'(word[15:7]);
      if (word !== reading.header_word())
        fail($sformatf("frame %03h header %08h, expected %08h", reading.number, word, reading.header_word()));
    end else if (position == 1) begin
      if (word !== 32'h0)
        fail($sformatf("frame %03h counts word %08h, expected no short frame, overflow or error",
                       reading.number, word));
    end else if (position < 6) begin
      if (word !== reading.peak_words[position - 2])
        fail($sformatf("frame %03h peak %0d is %08h, expected %08h", reading.number, position - 2, word,
                       reading.peak_words[position - 2]));
    end else begin
      if (position - 6 >= reading.entries || word !== reading.list_words[position - 6])
        fail($sformatf("frame %03h list word %0d is %08h, expected %08h", reading.number, position - 6, word,
                       position - 6 < reading.entries ? reading.list_words[position - 6] : 32'hx));
    end
    position++;
    if (position >= frame_length) begin
      frames_received++;
      frame_clean = failures == failures_at_header;
      if (frame_clean)
        frames_matched++;
      $display("[%0t] frame %03h received, %0d entries, %0d events, %s", $time, reading.number, reading.entries,
               reading.events, frame_clean ? "matches the model" : "DIFFERS from the model");
      position = 0;
    end
  endfunction

  always @(negedge rd_clk) begin
    if (!rd_rst_n && rd_valid !== 1'b0)
      fail("rd_valid high in readout reset");
    if (sample_valid && !sample_moves && rd_rst_n && rd_valid === 1'b1 && rd_data !== sample_data)
      fail($sformatf("rd_data changed from %08h to %08h while stalled", sample_data, rd_data));
    sample_valid = rd_valid === 1'b1 && rd_rst_n;
    sample_data = rd_data;
    if ($isunknown(rd_valid) && watching)
      fail("rd_valid unknown");
    rd_ready = $urandom_range(0, 99) < 85;
    sample_moves = sample_valid && rd_ready;
  end

  always @(posedge rd_clk) begin
    if (sample_moves && rd_rst_n)
      take_word(sample_data);
  end

  always @(negedge rd_rst_n) begin
    if (position != 0)
      fail($sformatf("rd_rst_n pulsed at word %0d of a frame", position));
    sample_moves = 1'b0;
  end

  // Summary

  function automatic string phase_text(realtime width);
    return width > 1.0e8 ? "     -" : $sformatf("%6.3f", width);
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void print_summary();
    string line;
    $display("");
    $display("Shortest phases in ns (high/low), limit %g ns", phase_limit);
    line = padded("pin", 20);
    foreach (kind_names[kind])
      line = {line, " | ", padded(kind_names[kind], 15)};
    $display("%s", line);
    for (int pin = 0; pin < PINS; pin++) begin
      line = padded(pin_names[pin], 20);
      for (int kind = 0; kind < KINDS; kind++)
        line = {line, $sformatf(" | %s / %s", phase_text(shortest_high[pin][kind]),
                                phase_text(shortest_low[pin][kind]))};
      $display("%s", line);
    end
    $display("phases seen: %0d short range, %0d long range, %0d switching to long, %0d switching to short",
             phase_count[KIND_SHORT], phase_count[KIND_LONG], phase_count[KIND_TO_LONG], phase_count[KIND_TO_SHORT]);
    $display("switches %0d, longest tree stop %0.2f ns, fewest tree edges in a switched gap %0d (busy time %0d)",
             switches, tree_stop_worst, gap_edges_least, MIN_GAP);
    $display("frames sent %0d, received %0d, matching the model %0d, short phases %0d, errors %0d", frames_sent,
             frames_received, frames_matched, short_phases, failures);
  endfunction

  // Main

  initial begin
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    foreach (shortest_high[pin, kind]) begin
      shortest_high[pin][kind] = 1.0e9;
      shortest_low[pin][kind] = 1.0e9;
    end
    foreach (offsets[lane])
      offsets[lane] = '0;
    #0;
    $display("mode switch bench, seed %0d, hclk_a %g ns, hclk_b %0.1f ns from %0.2f ns, busy time %0d, receiver gap %0d",
             seed, SHORT_PERIOD, LONG_PERIOD, hclk_b_offset, MIN_GAP, GAP);

    // Start both resets high so that the asynchronous clears see a falling edge
    idle(1);
    next_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    idle(10);
    rd_rst_n = 1'b1;
    next_rst_n = 1'b1;
    idle(20);
    watching = 1'b1;
    $display("[%0t] reset released, watching %0d clock pins", $time, PINS);
    idle(400);

    // Warm up in short range
    frame_with_switch(-1, 1'b0, 1'b0);

    // Move the change over the last 10 cycles that leave the quiet time after it, both ways
    $display("[%0t] change moved over gap cycles %0d to %0d", $time, GAP - quiet_after - 10, GAP - quiet_after - 1);
    for (int position = GAP - quiet_after - 10; position < GAP - quiet_after; position++) begin
      frame_with_switch(position, 1'b0, 1'b0);
      frame_with_switch(position, 1'b0, 1'b0);
    end

    // Change as early as the events behind FRAME_END allow
    $display("[%0t] earliest change", $time);
    frame_with_switch(DELAY + QUIET_BEFORE, 1'b0, 1'b0);
    frame_with_switch(DELAY + QUIET_BEFORE, 1'b0, 1'b0);

    // Configuration writes just before and just after the change
    $display("[%0t] configuration writes around the change", $time);
    for (int index = 0; index < 2; index++) begin
      frame_with_switch(GAP - quiet_after - 1, 1'b1, 1'b0);
      frame_with_switch(GAP - quiet_after - 1, 1'b1, 1'b0);
      frame_with_switch(GAP - quiet_after - 3, 1'b0, 1'b1);
      frame_with_switch(GAP - quiet_after - 3, 1'b0, 1'b1);
    end
    frame_with_switch(GAP - quiet_after - 3, 1'b1, 1'b1);
    frame_with_switch(GAP - quiet_after - 3, 1'b1, 1'b1);

    // Short readout reset while the switch has stopped the core tree, readout idle
    $display("[%0t] readout reset during the switch", $time);
    frame_with_switch(1100, 1'b0, 1'b0, 1200, 1'b1);
    frame_with_switch(1100, 1'b0, 1'b0, 1200, 1'b1);

    // Last frame in steady range, then wait for the readout
    frame_with_switch(-1, 1'b0, 1'b0, GAP);
    idle(1500);
    while (expected.size() > 0 || position != 0) begin
      idle(100);
      if (cycle > 200000)
        break;
    end

    print_summary();
    if (expected.size() > 0)
      fail($sformatf("%0d frames never read out, the first %03h", expected.size(), expected[0].number));
    if (frames_received != frames_sent)
      fail($sformatf("%0d frames sent, %0d read out", frames_sent, frames_received));
    if (frames_matched != frames_sent)
      fail($sformatf("%0d frames sent, %0d matched the model", frames_sent, frames_matched));
    if (switches == 0 || phase_count[KIND_TO_LONG] == 0 || phase_count[KIND_TO_SHORT] == 0)
      fail("no switch was seen at the clock pins");
    if (failures == 0)
      $display("MODE SWITCH PASS");
    else
      $display("MODE SWITCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("[%0t] ERROR watchdog expired", $time);
    print_summary();
    $display("MODE SWITCH FAIL");
    $finish;
  end

endmodule
