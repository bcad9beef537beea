// IEEE 1149.1 test access port driver

module trf_tap_driver (
  output logic tck = 1'b0,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 10ns;

  int errors = 0;
  bit running = 1'b1;

  // Start tck low by its declaration, since a low set at time 0 is a falling edge to Verilator
  // when the variable starts at a random 1
  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    forever begin
      #(HALF_PERIOD);
      if (running || tck)
        tck = ~tck;
    end
  end

  // Stop tck low and assert trst_n, with tms and tdi at 0, as at power-up
  task automatic hold_in_reset();
    running = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;
    trst_n = 1'b0;
  endtask

  task automatic start_clock();
    tms = 1'b1;
    running = 1'b1;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.1f ns: tap: %s", $realtime, message);
  endtask

  // Drive one tck cycle and sample tdo on its rising edge
  task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic idle(input int cycles);
    logic ignored;
    repeat (cycles)
      step(1'b0, 1'b0, ignored);
  endtask

  // Hold trst_n low across the given number of rising edges, then go to Run-Test/Idle.
  // Keep tms high for a few edges after the release, because the port may synchronize trst_n.
  task automatic reset(input int cycles);
    logic ignored;
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (cycles)
      @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (4)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // Reach Test-Logic-Reset with tms high alone, then go to Run-Test/Idle
  task automatic tms_reset(input int cycles);
    logic ignored;
    repeat (cycles)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // Shift the instruction register from Run-Test/Idle and back
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic ignored;
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++)
      step(i == 3, code[i], captured[i]);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // Shift a data register of up to 64 bits from Run-Test/Idle and back
  task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    logic ignored;
    captured = '0;
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++)
      step(i == length - 1, value[i], captured[i]);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("instruction register captured %b, the low bits must be 01", captured));
  endtask

  task automatic write(input logic [3:0] code, input logic [63:0] value, input int length);
    logic [63:0] captured;
    instruction(code);
    shift_dr(value, length, captured);
  endtask

  task automatic read(input logic [3:0] code, input int length, output logic [63:0] value);
    instruction(code);
    shift_dr('0, length, value);
  endtask

  task automatic check_idcode();
    logic [63:0] value;
    read(4'h1, 32, value);
    if (value[31:0] != 32'h10A7_0001)
      fail($sformatf("IDCODE reads %h, expected 10a70001", value[31:0]));
  endtask

  // Read IDCODE with both scans paused, after an instruction scan that shifts nothing
  // An empty instruction scan must load the capture value, which selects IDCODE.
  task automatic check_idcode_paused();
    logic       ignored;
    logic [3:0] captured;
    logic [31:0] value;

    // Select IDCODE through Pause-IR twice
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b1, captured[0]);
    step(1'b0, 1'b0, captured[1]);
    step(1'b1, 1'b0, captured[2]);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b0, captured[3]);
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    if (captured != 4'b0001)
      fail($sformatf("paused instruction scan captured %b, expected 0001", captured));

    // Read IDCODE through Pause-DR
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 16; i++)
      step(i == 15, 1'b0, value[i]);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 16; i < 32; i++)
      step(i == 31, 1'b0, value[i]);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    if (value != 32'h10A7_0001)
      fail($sformatf("IDCODE read through Pause-DR gives %h, expected 10a70001", value));

    // Select TEST_MODE, then scan the instruction register with no shift
    instruction(4'h5);
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    shift_dr('0, 32, value);
    if (value != 32'h10A7_0001)
      fail($sformatf("IDCODE after an empty instruction scan reads %h, expected 10a70001", value));
  endtask

  // Wander through the controller states with random tms
  task automatic wander(input int cycles, input bit random_tdi);
    logic ignored;
    repeat (cycles)
      step(1'($urandom), random_tdi ? 1'($urandom) : 1'b0, ignored);
  endtask

endmodule
