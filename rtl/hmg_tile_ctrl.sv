// Tile control

module hmg_tile_ctrl
  import hmg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n_pin,
  output logic             rst_n,
  input  logic             frame_close,
  input  logic             frame_discard,
  output logic             sweep_active,
  output logic [BIN_W-1:0] sweep_bin,
  output logic             sweep_keep
);

  // Register the reset at the pin
  always_ff @(posedge clk) begin
    rst_n <= rst_n_pin;
  end

  // Sweep after reset and after every frame end
  // The clearing sweep is armed during reset, so it starts on the first edge
  // after release and ends before the top accepts a frame start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_bin <= '0;
      sweep_keep <= 1'b0;
    end else if (frame_close) begin
      sweep_active <= 1'b1;
      sweep_bin <= '0;
      sweep_keep <= !frame_discard;
    end else if (sweep_active) begin
      sweep_active <= sweep_bin != '1;
      sweep_bin <= sweep_bin + 1'b1;
    end
  end

endmodule
