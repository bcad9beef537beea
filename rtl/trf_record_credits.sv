// Record credit counters

module trf_record_credits (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       crd_valid,
  input  logic [15:0]      crd_ctx,
  input  logic [3:0]       rec_valid,
  input  logic [15:0]      rec_ctx,
  output logic [3:0][47:0] crd_count
);

  logic [3:0]  return_valid;
  logic [15:0] return_ctx;

  // Register the credit returns at the north port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_ctx <= '0;
    end else begin
      return_valid <= crd_valid;
      return_ctx <= crd_ctx;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar ctx = 0; ctx < 16; ctx++) begin : g_ctx
      logic       taken;
      logic       given;
      logic [3:0] count;
      logic [2:0] available;

      assign taken = rec_valid[lane] & (rec_ctx[4*lane+3:4*lane] == 4'(ctx));
      assign given = return_valid[lane] & (return_ctx[4*lane+3:4*lane] == 4'(ctx));

      // Take a credit per record and give one back per return
      // A return that would pass 15 is dropped as a protocol error.
      always_ff @(posedge clk) begin
        if (!rst_n)
          count <= 4'd8;
        else if (taken && !given)
          count <= count - 1'b1;
        else if (given && !taken && count != 4'hf)
          count <= count + 1'b1;
      end

      // Send the count saturated at 7
      always_ff @(posedge clk) begin
        if (!rst_n)
          available <= 3'd7;
        else if (count[3])
          available <= 3'd7;
        else
          available <= count[2:0];
      end

      assign crd_count[lane][3*ctx+2:3*ctx] = available;
    end
  end

endmodule
