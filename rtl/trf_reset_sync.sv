// Reset synchronizer

module trf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic first_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n <= first_stage;
    end
  end

endmodule
