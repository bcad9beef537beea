// VDD_RPL regulator

module trf_fourstate_regulator #(
  parameter int OFF_DELAY = 40,
  parameter int ON_DELAY = 60
) (
  input  logic clk,
  input  logic pwr_off_req,
  output logic pwr_good
);

  timeunit 1ns;
  timeprecision 1ps;

  int count = ON_DELAY;
  int rises = 0;
  int falls = 0;
  bit finishing = 1'b0;
  bit removing = 1'b0;
  int low_cycles = 0;

  initial
    pwr_good = 1'b0;

  // Follow the request after a delay, changing between clock edges
  // With finishing set, a removal once begun is carried through even if the request falls, and
  // the rail returns ON_DELAY cycles after the request is seen low, never before it has gone.
  always @(negedge clk) begin
    if (^pwr_off_req !== 1'bx && finishing) begin
      low_cycles = pwr_off_req ? 0 : low_cycles + 1;
      if (pwr_good && (pwr_off_req || removing)) begin
        removing = 1'b1;
        if (count > 0) begin
          count--;
        end else begin
          pwr_good = 1'b0;
          removing = 1'b0;
          falls++;
        end
      end else if (!pwr_good && low_cycles > ON_DELAY) begin
        pwr_good = 1'b1;
        count = OFF_DELAY;
        rises++;
      end
    end else if (^pwr_off_req !== 1'bx) begin
      if (pwr_good == pwr_off_req) begin
        if (count > 0) begin
          count--;
        end else begin
          pwr_good = !pwr_off_req;
          count = pwr_good ? OFF_DELAY : ON_DELAY;
          if (pwr_good)
            rises++;
          else
            falls++;
        end
      end else begin
        count = pwr_good ? OFF_DELAY : ON_DELAY;
      end
    end
  end

endmodule
