// VDD_RPL regulator model

module trf_regulator (
  input  logic clk,
  input  logic pwr_off_req,
  output logic pwr_good
);

  timeunit 1ns;
  timeprecision 1ps;

  int off_delay = 40;
  int on_delay = 60;
  int count = 0;
  logic target = 1'b1;

  initial
    pwr_good = 1'b0;

  task automatic configure(input int off_cycles, input int on_cycles);
    off_delay = off_cycles;
    on_delay = on_cycles;
    if (!pwr_good)
      count = on_cycles;
  endtask

  // Follow the request after a delay, and change the level between clock edges
  always @(posedge clk) begin
    if (pwr_off_req == target) begin
      target = !pwr_off_req;
      count = pwr_off_req ? off_delay : on_delay;
    end
  end

  always @(negedge clk) begin
    if (pwr_good != target) begin
      if (count > 0)
        count--;
      else
        pwr_good = target;
    end
  end

endmodule
