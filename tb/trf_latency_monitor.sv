// R-beat to record latency monitor

module trf_latency_monitor (
  input  logic         clk,
  input  logic         enable,
  input  logic         r_taken,
  input  logic [6:0]   r_id,
  input  logic [1:0]   r_resp,
  input  logic [255:0] r_data,
  input  logic [3:0]   rec_valid,
  input  logic [15:0]  rec_ctx
);

  timeunit 1ns;
  timeprecision 1ps;

  int remaining [64];
  bit padding [64];
  int finished [64][$];

  int cycle = 0;
  int errors = 0;
  int worst = 0;
  int measured = 0;

  initial begin
    foreach (remaining[c]) begin
      remaining[c] = 0;
      padding[c] = 1'b0;
    end
  end

  // Walk the record headers of a trace beat in byte order
  task automatic parse(input int c, input logic [255:0] data);
    for (int b = 0; b < 32; b++) begin
      logic [7:0] value;
      value = data[8*b +: 8];
      if (remaining[c] == 0) begin
        remaining[c] = int'(value[3:0]) + 1;
        padding[c] = value[7:6] == 2'd2;
      end
      remaining[c]--;
      if (remaining[c] == 0 && !padding[c])
        finished[c].push_back(cycle);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (enable) begin
      if (r_taken && !r_id[6])
        parse(int'(r_id[5:0]), r_resp != 2'b00 ? {32{8'h8F}} : r_data);
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_valid[lane]) begin
          int c;
          c = lane * 16 + int'(rec_ctx[4*lane +: 4]);
          if (finished[c].size() == 0) begin
            errors++;
            if (errors <= 10)
              $display("ERROR cycle %0d: context %0d presented a record before its last byte was read",
                       cycle, c);
          end else begin
            int latency;
            latency = cycle - finished[c].pop_front();
            measured++;
            if (latency > worst)
              worst = latency;
          end
        end
      end
    end
  end

endmodule
