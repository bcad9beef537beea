// Timing pipeline credit model

module trf_timing_pipeline (
  input  logic       clk,
  input  logic       clear,
  input  logic       checking,
  input  logic       hold,
  input  int         lane,
  input  logic       rec_valid,
  input  logic [3:0] rec_ctx,
  output logic       crd_valid,
  output logic [3:0] crd_ctx
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CREDITS = 8;
  localparam int MAX_CREDITS = 15;

  typedef struct {
    int ctx;
    int due;
  } credit_t;

  credit_t pending [$];
  int      credits [16];
  int      extra [16];
  bit      withheld [16];
  bit      kept [16];

  int delay_min = 1;
  int delay_max = 1;
  int return_percent = 100;

  int cycle = 0;
  int errors = 0;

  initial begin
    crd_valid = 1'b0;
    crd_ctx = '0;
    reset_counts();
  end

  task automatic reset_counts();
    for (int c = 0; c < 16; c++) begin
      credits[c] = RESET_CREDITS;
      extra[c] = 0;
      withheld[c] = 1'b0;
      kept[c] = 1'b0;
    end
  endtask

  task automatic configure(input int minimum, input int maximum, input int percent);
    delay_min = minimum;
    delay_max = maximum;
    return_percent = percent;
  endtask

  // Return credits that no record took, then keep the context's returns back until the
  // lane has used every credit, so that the lane must run on the counter's full value
  task automatic grant(input int c, input int count);
    extra[c] += count;
    withheld[c] = 1'b1;
  endtask

  // Keep every credit of one context back until released, while the others return as set
  task automatic keep(input int c, input bit on);
    kept[c] = on;
  endtask

  function automatic bit can_return(input int c);
    return !kept[c] && (!withheld[c] || credits[c] == 0);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (clear) begin
      pending.delete();
      reset_counts();
      crd_valid <= 1'b0;
    end else begin
      // Take a credit for each record
      if (rec_valid && checking) begin
        if (credits[rec_ctx] == 0) begin
          errors++;
          if (errors <= 10)
            $display("ERROR cycle %0d: lane %0d context %0d presented a record without a credit",
                     cycle, lane, rec_ctx);
        end else begin
          credits[rec_ctx]--;
        end
        pending.push_back('{ctx: int'(rec_ctx),
                            due: cycle + delay_min
                                 + int'($urandom_range(delay_max - delay_min))});
      end

      // Count the credit returned in this cycle, which the counter loses above 15
      if (crd_valid && credits[crd_ctx] < MAX_CREDITS)
        credits[crd_ctx]++;
      for (int c = 0; c < 16; c++)
        if (withheld[c] && credits[c] == 0 && extra[c] == 0)
          withheld[c] = 1'b0;

      // Return a granted credit first, else the earliest due one, in the next cycle
      crd_valid <= 1'b0;
      if (!hold && int'($urandom_range(99)) < return_percent) begin
        bit chosen;
        chosen = 1'b0;
        for (int c = 0; c < 16 && !chosen; c++) begin
          if (extra[c] > 0) begin
            crd_valid <= 1'b1;
            crd_ctx <= 4'(c);
            extra[c]--;
            chosen = 1'b1;
          end
        end
        for (int i = 0; i < pending.size() && !chosen; i++) begin
          if (pending[i].due <= cycle + 1 && can_return(pending[i].ctx)) begin
            crd_valid <= 1'b1;
            crd_ctx <= 4'(pending[i].ctx);
            pending.delete(i);
            chosen = 1'b1;
          end
        end
      end
    end
  end

endmodule
