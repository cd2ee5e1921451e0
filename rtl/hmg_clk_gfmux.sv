// Glitch-free clock mux

module hmg_clk_gfmux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  input  logic rst_n,
  output logic clk_out
);

  logic request0;
  logic request1;
  logic sync0;
  logic sync1;
  logic ready0;
  logic ready1;
  logic en0;
  logic en1;
  logic gated0;
  logic gated1;

  // Request a side only once the other has let go
  assign request0 = ~sel & ~en1;
  assign request1 = sel & ~en0;

  // Side 0 enable
  sg13g2_dfrbpq_1 u_sync0_a (
    .Q(sync0),
    .CLK(clk0),
    .D(request0),
    .RESET_B(rst_n)
  );

  sg13g2_dfrbpq_1 u_sync0_b (
    .Q(ready0),
    .CLK(clk0),
    .D(sync0),
    .RESET_B(rst_n)
  );

  // Change the enable only while the clock is low
  sg13g2_dllrq_1 u_en0 (
    .Q(en0),
    .D(ready0),
    .GATE_N(clk0),
    .RESET_B(rst_n)
  );

  sg13g2_and2_1 u_and0 (
    .X(gated0),
    .A(clk0),
    .B(en0)
  );

  // Side 1 enable
  sg13g2_dfrbpq_1 u_sync1_a (
    .Q(sync1),
    .CLK(clk1),
    .D(request1),
    .RESET_B(rst_n)
  );

  sg13g2_dfrbpq_1 u_sync1_b (
    .Q(ready1),
    .CLK(clk1),
    .D(sync1),
    .RESET_B(rst_n)
  );

  sg13g2_dllrq_1 u_en1 (
    .Q(en1),
    .D(ready1),
    .GATE_N(clk1),
    .RESET_B(rst_n)
  );

  sg13g2_and2_1 u_and1 (
    .X(gated1),
    .A(clk1),
    .B(en1)
  );

  // Combine the gated clocks
  sg13g2_or2_1 u_or (
    .X(clk_out),
    .A(gated0),
    .B(gated1)
  );

endmodule
