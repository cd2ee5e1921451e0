// Tile list FIFO

module hmg_list_fifo
  import hmg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic lst_valid,
  input  logic lst_end,
  input  logic [BIN_W-1:0] lst_bin,
  input  logic [TILE_SUM_W-1:0] lst_count,
  output logic lst_credit,
  input  logic pop,
  output logic head_valid,
  output logic head_end,
  output logic [BIN_W-1:0] head_bin,
  output logic [TILE_SUM_W-1:0] head_count
);

  // The head and next registers count towards LIST_FIFO_DEPTH, so the
  // store holds two entries fewer. The input register needs no entry of its
  // own because the tile never has more than LIST_FIFO_DEPTH words unpaid.
  localparam int WORD_W = 1 + BIN_W + TILE_SUM_W;
  localparam int STORE_DEPTH = LIST_FIFO_DEPTH - 2;
  localparam int POINTER_W = $clog2(STORE_DEPTH);
  localparam int LEVEL_W = $clog2(STORE_DEPTH + 1);

  logic in_valid;
  logic [WORD_W-1:0] in_word;
  logic [WORD_W-1:0] head_word;
  logic next_valid;
  logic [WORD_W-1:0] next_word;
  logic [WORD_W-1:0] store [STORE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [LEVEL_W-1:0] level;
  logic store_empty;
  logic [WORD_W-1:0] store_word;
  logic to_head;
  logic to_next;
  logic to_store;
  logic from_store;
  logic head_valid_hold;
  logic [WORD_W-1:0] head_word_hold;
  logic head_valid_pop;
  logic [WORD_W-1:0] head_word_pop;
  logic next_valid_hold;
  logic [WORD_W-1:0] next_word_hold;
  logic next_valid_pop;
  logic [WORD_W-1:0] next_word_pop;

  // Register the tile's word at the top's side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lst_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {lst_end, lst_bin, lst_count};
  end

  // Route the incoming word
  assign store_empty = level == '0;
  // Guard the two pointer codes past the store, which are never reached
  assign store_word = read_pointer < POINTER_W'(STORE_DEPTH) ? store[read_pointer] : '0;
  assign to_head = in_valid && (pop ? !next_valid : !head_valid);
  assign to_next = in_valid && (pop ? next_valid && store_empty : head_valid && !next_valid);
  assign to_store = in_valid && !to_head && !to_next;
  assign from_store = pop && !store_empty;

  // Prepare both outcomes so that pop only drives the last select
  assign head_valid_hold = head_valid || in_valid;
  assign head_word_hold = head_valid ? head_word : in_word;
  assign head_valid_pop = next_valid || in_valid;
  assign head_word_pop = next_valid ? next_word : in_word;
  assign next_valid_hold = next_valid || (head_valid && in_valid);
  assign next_word_hold = next_valid ? next_word : in_word;
  assign next_valid_pop = !store_empty || (next_valid && in_valid);
  assign next_word_pop = store_empty ? in_word : store_word;

  // Update head and next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= head_valid_pop;
      next_valid <= next_valid_pop;
    end else begin
      head_valid <= head_valid_hold;
      next_valid <= next_valid_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_word <= head_word_pop;
      next_word <= next_word_pop;
    end else begin
      head_word <= head_word_hold;
      next_word <= next_word_hold;
    end
  end

  assign head_end = head_word[WORD_W-1];
  assign head_bin = head_word[TILE_SUM_W+:BIN_W];
  assign head_count = head_word[TILE_SUM_W-1:0];

  // Store the rest
  always_ff @(posedge clk) begin
    if (to_store) begin
      store[write_pointer] <= in_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (to_store) begin
        write_pointer <= write_pointer == POINTER_W'(STORE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= read_pointer == POINTER_W'(STORE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      level <= level + LEVEL_W'(to_store) - LEVEL_W'(from_store);
    end
  end

  // Return one credit per popped word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lst_credit <= 1'b0;
    end else begin
      lst_credit <= pop;
    end
  end

endmodule
