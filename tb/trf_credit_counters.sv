// Record credit counters of one lane

module trf_credit_counters (
  input  logic        clk,
  input  logic        clear,
  input  logic        rec_valid,
  input  logic [3:0]  rec_ctx,
  input  logic        crd_valid,
  input  logic [3:0]  crd_ctx,
  output logic [47:0] crd_count
);

  timeunit 1ns;
  timeprecision 1ps;

  int   count [16];
  logic returned;
  logic [3:0] returned_ctx;
  int   cycle = 0;
  int   errors = 0;

  initial begin
    foreach (count[c])
      count[c] = 8;
    returned = 1'b0;
    returned_ctx = '0;
    crd_count = {16{3'd7}};
  end

  // Register the returns, count, and send the counts saturated at 7
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (clear) begin
      foreach (count[c])
        count[c] = 8;
      returned <= 1'b0;
      crd_count <= {16{3'd7}};
    end else begin
      for (int c = 0; c < 16; c++)
        crd_count[3*c +: 3] <= count[c] > 7 ? 3'd7 : 3'(count[c]);
      for (int c = 0; c < 16; c++) begin
        int next;
        next = count[c];
        if (rec_valid && rec_ctx == 4'(c))
          next--;
        if (returned && returned_ctx == 4'(c))
          next++;
        if (next > 15)
          next = 15;
        if (next < 0) begin
          errors++;
          if (errors <= 10)
            $display("ERROR cycle %0d: context %0d record credit counter below 0", cycle, c);
          next = 0;
        end
        count[c] = next;
      end
      returned <= crd_valid;
      returned_ctx <= crd_ctx;
    end
  end

endmodule
