// ASAP7 cell models that stand in for the kit cells in the project's own simulations

/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module AND2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A & B;

endmodule
