// Record credit return of one timing pipeline

module trf_fourstate_credits #(
  parameter int DELAY = 6
) (
  input  logic       clk,
  input  logic       clear,
  input  logic       rec_valid,
  input  logic [3:0] rec_ctx,
  output logic       crd_valid,
  output logic [3:0] crd_ctx
);

  timeunit 1ns;
  timeprecision 1ps;

  int pending_ctx [$];
  int pending_due [$];
  int held [16];
  int delay = DELAY;
  int cycle = 0;
  int errors = 0;

  initial begin
    crd_valid = 1'b0;
    crd_ctx = '0;
    for (int c = 0; c < 16; c++)
      held[c] = 0;
  end

  always @(posedge clk) begin
    cycle++;

    if (clear) begin
      pending_ctx.delete();
      pending_due.delete();
      for (int c = 0; c < 16; c++)
        held[c] = 0;
      crd_valid <= 1'b0;
    end else begin
      // Take a record into one of the eight slots of its context
      if (rec_valid === 1'b1 && ^rec_ctx !== 1'bx) begin
        if (held[rec_ctx] >= 8) begin
          errors++;
          $display("ERROR cycle %0d: %m: context %0d presented a record without a credit",
                   cycle, rec_ctx);
        end
        held[rec_ctx]++;
        pending_ctx.push_back(int'(rec_ctx));
        pending_due.push_back(cycle + delay);
      end

      // Return the oldest credit once it is due
      if (crd_valid)
        held[crd_ctx]--;
      if (pending_due.size() > 0 && pending_due[0] <= cycle) begin
        crd_valid <= 1'b1;
        crd_ctx <= 4'(pending_ctx.pop_front());
        void'(pending_due.pop_front());
      end else begin
        crd_valid <= 1'b0;
      end
    end
  end

endmodule
