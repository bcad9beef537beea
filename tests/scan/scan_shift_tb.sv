// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 20;
`else
  localparam int PORTS = 4;
`endif
  localparam int PROGRESS = 500;
  localparam int REQUEST_ENOUGH = 64;
  localparam int RESET_SHIFTS = 8;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;
  logic [PORTS-1:0] observe = '1;
  int               errors = 0;
  int               error_limit = 40;
  int               shifts = 0;
  string            phase = "reset";
`ifdef SCAN_TOP
  logic             tck = 1'b0;
  logic             tms = 1'b1;
  logic             tdi = 1'b0;
  logic             trst_n = 1'b0;
  wire              tdo;
  logic             pwr_good = 1'b1;
  wire              pwr_off_req;
  int               request_checks = 0;
  int               power_shifts = 0;
  logic [PORTS-1:0] gate_seen = '0;
`endif

  `include "scan_dut.svh"
  `include "scan_chains.svh"

  // Stop after the report
  task automatic finish_run;
    report_chains();
    if (errors == 0)
      $display("scan-shift: PASS");
    else
      $display("scan-shift: FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic count_errors(input int bad);
    errors += bad;
    if (errors >= error_limit) begin
      $display("scan-shift: stopping at %0d errors", errors);
      finish_run();
    end
  endtask

  // Clock one shift and check every chain
  task automatic cycle(input logic [PORTS-1:0] bits);
    int bad;

    scan_in = bits;
    #5 clk = 1'b1;
    if (scan_en === 1'b1) begin
      shift_models(bits);
      shifts++;
    end
    #4;
    check_models(scan_out, observe, bad);
`ifdef SCAN_TOP
    if (pwr_off_req !== 1'b0) begin
      bad++;
      $display("scan-shift: ERROR pwr_off_req is %b after shift %0d (%0s)", pwr_off_req, shifts, phase);
    end
    if (request_q === 1'b1)
      request_checks++;
`endif
    count_errors(bad);
    #1 clk = 1'b0;
    if (scan_en === 1'b1 && shifts % PROGRESS == 0) begin
      $display("scan-shift: %0s, shift %0d", phase, shifts);
      $fflush();
    end
  endtask

`ifdef SCAN_TOP
  // Catch a pulse on pwr_off_req between the checks
  always @(pwr_off_req) begin
    if (pwr_off_req === 1'b1) begin
      $display("scan-shift: ERROR pwr_off_req rose at %0t ns (%0s)", $time, phase);
      count_errors(1);
    end
  end

  // Step the test access port
  task automatic tap_step(input logic mode, input logic data, output logic out);
    tms = mode;
    tdi = data;
    #10;
    out = tdo;
    tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  task automatic tap_reset;
    logic unused;

    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Load the instruction from Run-Test/Idle, bit 0 first
  task automatic tap_instruction(input logic [3:0] code);
    logic unused;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Scan the one-bit TEST_MODE register, which returns its old value
  task automatic tap_test_mode(input logic value, output logic old);
    logic unused;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, value, old);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic set_test_mode(input logic value);
    logic old;

    tap_instruction(4'h5);
    tap_test_mode(value, old);
    tap_test_mode(value, old);
    if (old !== value) begin
      $display("scan-shift: ERROR TEST_MODE reads %b after writing %b", old, value);
      count_errors(1);
    end else begin
      $display("scan-shift: TEST_MODE set to %b and read back", value);
    end
  endtask

  // Drop scan_en with the clock stopped and check the gated outputs
  task automatic scan_enable_low(input string when);
    logic [PORTS-1:0] chain_ends;
    int bad;

    last_bits(chain_ends);
    phase = {"scan_en low ", when};
    scan_en = 1'b0;
    #5;
    bad = 0;
    if (scan_out !== '0) begin
      bad++;
      $display("scan-shift: ERROR scan_out is %b with scan_en low %0s", scan_out, when);
    end
    if (pwr_off_req !== 1'b0) begin
      bad++;
      $display("scan-shift: ERROR pwr_off_req is %b with scan_en low %0s", pwr_off_req, when);
    end
    $display("scan-shift: scan_en low %0s, scan_out %h, chain outputs ahead of the gates %h", when, scan_out, chain_ends);
    gate_seen |= chain_ends;
    count_errors(bad);
    scan_en = 1'b1;
    #5;
    check_models(scan_out, observe, bad);
    count_errors(bad);
  endtask
`endif

  initial begin
    int bad;

    $display("scan-shift: %0d chains, longest %0d flops, %0d shifts a load", CHAINS, LONGEST, LOAD);
    if ($test$plusargs("first_error"))
      error_limit = 1;

`ifdef SCAN_TOP
    // Set TEST_MODE through the test access port
    repeat (5) begin
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end
    trst_n = 1'b1;
    tap_reset();
    set_test_mode(1'b1);
`endif

    // Reset the block while shifting zeros
    // Capturing instead would load known data ahead of the first flush, and shifting it out
    // costs as much simulation time as a random load.
    repeat (RESET_SHIFTS) cycle('0);
    rst_n = 1'b1;
    $display("scan-shift: reset for %0d shifts", RESET_SHIFTS);

    // March a one through zeros
    phase = "marching one";
    $display("scan-shift: shifting a one and then zeros into every chain");
    for (int k = 0; k < LOAD; k++)
      cycle(k == 0 ? '1 : '0);
    if (!all_flushed()) begin
      $display("scan-shift: ERROR a chain is not flushed after %0d shifts", LOAD);
      count_errors(1);
    end
`ifdef SCAN_TOP
    scan_enable_low("after zeros");
`endif

    // Fill with ones and time every chain
    phase = "ones";
    $display("scan-shift: shifting ones and timing every chain");
    length_start(scan_out);
    for (int k = 0; k < LOAD; k++) begin
      cycle('1);
      length_step(scan_out);
    end
    length_check(bad);
    count_errors(bad);
`ifdef SCAN_TOP
    scan_enable_low("after ones");
    if (gate_seen !== '1) begin
      $display("scan-shift: ERROR some scan_en gates never held back a 1 (chain outputs seen at 1: %h)", gate_seen);
      count_errors(1);
    end

    // Shift the top's own chains without TEST_MODE
    // The lane outputs are not compared here, because the clamps may close once the sequencer
    // flops hold shifted data.
    phase = "no TEST_MODE";
    tap_reset();
    set_test_mode(1'b0);
    observe = {4'hf, 16'h0};
    $display("scan-shift: shifting %0d pseudo-random bits into the top's chains with TEST_MODE clear", POWER_LOAD);
    // Stop once the request flop has been 1 for a while, since the rest adds nothing to the gate check
    for (int k = 0; k < POWER_LOAD && request_checks < REQUEST_ENOUGH; k++) begin
      cycle({4'($urandom), 16'h0});
      power_shifts++;
    end
    $display("scan-shift: the power request flop was 1 at %0d of %0d shifts", request_checks, power_shifts);
    if (request_checks == 0) begin
      $display("scan-shift: ERROR the power request flop never rose, so the scan_en gate of pwr_off_req was not exercised");
      count_errors(1);
    end
`endif

    finish_run();
  end

endmodule
