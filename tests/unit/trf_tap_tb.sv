// Test access port unit testbench

`timescale 1ns / 1ps

module trf_tap_tb;

  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        tdo;
  logic        mbist_start;
  logic [39:0] ctrl_base;
  logic        test_mode;
  logic        status_done = 1'b0;
  logic [29:0] status_fail = '0;
  logic        status_lanes_off = 1'b0;
  logic        status_refused = 1'b0;
  int          errors = 0;

  // Run tck at 50 MHz
  always #10 tck = ~tck;

  trf_tap u_tap (
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .trst_n           (trst_n),
    .tdo              (tdo),
    .mbist_start      (mbist_start),
    .ctrl_base        (ctrl_base),
    .test_mode        (test_mode),
    .status_done      (status_done),
    .status_fail      (status_fail),
    .status_lanes_off (status_lanes_off),
    .status_refused   (status_refused)
  );

  // Check that tdo moves only on the falling edge
  always @(tdo) begin
    if ($time > 0 && tck !== 1'b0) begin
      errors++;
      $display("[tb] ERROR tdo changed at %0t with tck high", $time);
    end
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      errors++;
      $display("[tb] ERROR %s: got 0x%0h, expected 0x%0h", what, got, want);
    end
  endtask

  // Drive tms and tdi after the falling edge, sample tdo on the rising edge
  logic tdo_sample;

  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_sample = tdo;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      step(1'b0, 1'b0);
  endtask

  // Load an instruction from Run-Test/Idle and return the captured bits
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i]);
      captured[i] = tdo_sample;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // Shift a data register from Run-Test/Idle, pausing once after pause_at bits when it is nonzero
  task automatic shift_dr(input int length, input logic [63:0] data_in, input int pause_at,
                          output logic [63:0] data_out);
    data_out = '0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_at - 1, data_in[i]);
      data_out[i] = tdo_sample;
      if (i == pause_at - 1 && i != length - 1) begin
        step(1'b0, 1'b0);
        step(1'b0, 1'b0);
        step(1'b1, 1'b0);
        step(1'b0, 1'b0);
      end
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  logic [3:0]  captured_ir;
  logic [63:0] data_out;

  initial begin
    // Reset with trst_n
    $display("[tb] trst_n reset");
    repeat (4)
      @(negedge tck);
    trst_n = 1'b1;
    idle(3);

    $display("[tb] IDCODE after reset");
    shift_dr(32, 64'h0, 0, data_out);
    check("IDCODE after reset", data_out, 64'h10a7_0001);
    shift_ir(4'h1, captured_ir);
    check("IR capture", 64'(captured_ir), 64'h1);
    shift_dr(32, 64'h0, 0, data_out);
    check("IDCODE", data_out, 64'h10a7_0001);

    // Control-stream base
    $display("[tb] CTRL_BASE write and read");
    shift_ir(4'h4, captured_ir);
    shift_dr(40, 64'hab_cdef_1234, 0, data_out);
    check("CTRL_BASE reset value", data_out, 64'h0);
    check("ctrl_base port", 64'(ctrl_base), 64'hab_cdef_1234);
    shift_dr(40, 64'h12_3456_7840, 17, data_out);
    check("CTRL_BASE read", data_out, 64'hab_cdef_1234);
    check("ctrl_base port after pause", 64'(ctrl_base), 64'h12_3456_7840);

    // Bypass, for the named code and an unused one
    $display("[tb] BYPASS");
    shift_ir(4'hf, captured_ir);
    shift_dr(16, 64'hc3a5, 0, data_out);
    check("BYPASS 0xF", data_out, 64'h874a);
    shift_ir(4'h9, captured_ir);
    shift_dr(16, 64'h00f1, 0, data_out);
    check("BYPASS 0x9", data_out, 64'h01e2);

    // Scan test mode
    $display("[tb] TEST_MODE");
    shift_ir(4'h5, captured_ir);
    shift_dr(1, 64'h1, 0, data_out);
    check("TEST_MODE reset value", data_out, 64'h0);
    check("test_mode port", 64'(test_mode), 64'h1);
    shift_dr(1, 64'h1, 0, data_out);
    check("TEST_MODE read", data_out, 64'h1);

    // Memory test start and status
    $display("[tb] MBIST_CTRL and MBIST_STATUS");
    shift_ir(4'h2, captured_ir);
    shift_dr(1, 64'h1, 0, data_out);
    check("mbist_start port", 64'(mbist_start), 64'h1);
    status_done = 1'b1;
    status_fail = 30'h2bcd_5a71;
    status_refused = 1'b1;
    shift_ir(4'h3, captured_ir);
    shift_dr(33, 64'h1_ffff_ffff, 0, data_out);
    check("MBIST_STATUS", data_out, {31'd0, 1'b1, 1'b0, 30'h2bcd_5a71, 1'b1});

    // Test-Logic-Reset through tms
    $display("[tb] reset through tms");
    for (int i = 0; i < 5; i++)
      step(1'b1, 1'b0);
    idle(1);
    check("ctrl_base after tms reset", 64'(ctrl_base), 64'h0);
    check("test_mode after tms reset", 64'(test_mode), 64'h0);
    check("mbist_start after tms reset", 64'(mbist_start), 64'h0);
    shift_dr(32, 64'h0, 0, data_out);
    check("IDCODE after tms reset", data_out, 64'h10a7_0001);

    // Asynchronous trst_n in the middle of a shift
    $display("[tb] trst_n during a shift");
    shift_ir(4'h5, captured_ir);
    shift_dr(1, 64'h1, 0, data_out);
    shift_ir(4'h4, captured_ir);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    #3;
    trst_n = 1'b0;
    repeat (3)
      @(negedge tck);
    #3;
    trst_n = 1'b1;
    idle(3);
    check("test_mode after trst_n", 64'(test_mode), 64'h0);
    shift_dr(32, 64'h0, 0, data_out);
    check("IDCODE after trst_n", data_out, 64'h10a7_0001);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("[tb] ERROR time-out");
    $display("FAIL (time-out)");
    $finish;
  end

endmodule
