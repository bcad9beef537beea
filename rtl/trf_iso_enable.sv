// Isolation enable register

module trf_iso_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_d,
  output logic enable
);

  // Register the enable next to its clamps
  // One copy sits with each group of clamps, so that the enable does not cross the die
  // in the cycle in which the clamped outputs must also reach the ports. The synchronized
  // block reset clears it at once, so that the lanes are clamped from the first cycle of
  // rst_n, as the other outputs of the block are.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable <= 1'b0;
    else
      enable <= enable_d;
  end

endmodule
