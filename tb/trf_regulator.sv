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
  bit finishing = 1'b0;
  bit removing = 1'b0;
  int low_cycles = 0;

  initial
    pwr_good = 1'b0;

  task automatic configure(input int off_cycles, input int on_cycles);
    off_delay = off_cycles;
    on_delay = on_cycles;
    if (!pwr_good)
      count = on_cycles;
  endtask

  // Raise pwr_good at once, as for a rail that is up before the block powers on
  task automatic present();
    pwr_good = 1'b1;
    target = 1'b1;
    count = 0;
  endtask

  // Finish every removal once begun, even if the request falls before the rail goes
  // The rail then returns on_delay cycles after the request is seen low, and never before it
  // has gone.
  task automatic finish_removals(input bit value);
    finishing = value;
    removing = 1'b0;
    low_cycles = 0;
    target = pwr_good;
    count = 0;
  endtask

  // Follow the request after a delay, and change the level between clock edges
  always @(posedge clk) begin
    if (finishing) begin
      low_cycles = pwr_off_req ? 0 : low_cycles + 1;
      if (pwr_off_req && pwr_good && !removing) begin
        removing = 1'b1;
        count = off_delay;
      end
    end else if (pwr_off_req == target) begin
      target = !pwr_off_req;
      count = pwr_off_req ? off_delay : on_delay;
    end
  end

  always @(negedge clk) begin
    if (finishing) begin
      if (removing) begin
        if (count > 0) begin
          count--;
        end else begin
          pwr_good = 1'b0;
          removing = 1'b0;
        end
      end else if (!pwr_good && low_cycles > on_delay) begin
        pwr_good = 1'b1;
      end
    end else if (pwr_good != target) begin
      if (count > 0)
        count--;
      else
        pwr_good = target;
    end
  end

endmodule
