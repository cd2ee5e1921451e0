// Foxtrot-HMG package

package hmg_pkg;

  // Clusters kept per pixel
  localparam int K_CLUSTERS = 4;

  // Frame timing in core cycles
  localparam int FRAME_DELAY = 8;
  localparam int MIN_FRAME = 256;
  // The decoder refuses a frame start for 272 cycles, 8 fewer than the receiver's 280-cycle
  // gap, because a range switch inside the gap can cost the clock tree up to 8 edges.
  localparam int MIN_GAP = 272;

  // Tile to top list transport
  localparam int LIST_FIFO_DEPTH = 16;

  // Scan chains
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = 2 + 4 * TILE_CHAINS;

  // Widths
  localparam int BIN_W = 8;
  localparam int COUNT_W = 16;
  localparam int TILE_SUM_W = 18;
  localparam int TOP_SUM_W = 20;
  localparam int WINDOW_W = 19;
  localparam int FRAME_NUM_W = 12;

  // Frame-stream word types
  localparam logic [3:0] WORD_FRAME_START = 4'h1;
  localparam logic [3:0] WORD_FRAME_END = 4'h2;
  localparam logic [3:0] WORD_CFG_ADDR = 4'h3;
  localparam logic [3:0] WORD_CFG_DATA = 4'h4;

  // Readout header marker
  localparam logic [3:0] HEADER_MARK = 4'hA;

endpackage
