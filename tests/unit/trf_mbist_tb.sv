// Memory test unit testbench

`timescale 1ns / 1ps

module trf_mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Stuck-at cell hook
  string stuck_macro = "";
  int    stuck_addr = 0;
  int    stuck_bit = 0;
  int    stuck_value = 0;

  initial begin
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      void'($value$plusargs("stuck_addr=%d", stuck_addr));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("[tb] cell %0d bit %0d of %s stuck at %0d", stuck_addr, stuck_bit, stuck_macro, stuck_value);
    end
  end

  // Force the cell back after every clock edge, so a write to it never sticks
  always @(negedge clk) begin
    if (stuck_macro == "trace")
      u_trace_ram.u_macro.mem[stuck_addr][stuck_bit] = stuck_value[0];
    if (stuck_macro == "rename")
      u_rename_ram.u_macro.mem[stuck_addr][stuck_bit] = stuck_value[0];
    if (stuck_macro == "desc")
      u_desc_ram.u_macro.mem[stuck_addr][stuck_bit] = stuck_value[0];
    if (stuck_macro == "fstate")
      u_fstate_ram.u_macro.mem[stuck_addr][stuck_bit] = stuck_value[0];
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      errors++;
      $display("[tb] ERROR %s: got 0x%0h, expected 0x%0h", what, got, want);
    end
  endtask

  // Trace buffer wrapper and its engine
  logic         trace_ce = 1'b0;
  logic         trace_we = 1'b0;
  logic [7:0]   trace_addr = '0;
  logic [127:0] trace_wdata = '0;
  logic [127:0] trace_rdata;
  logic         trace_start = 1'b0;
  logic         trace_busy;
  logic         trace_done;
  logic         trace_fail;
  logic         trace_bist_rd;
  logic         trace_bist_wr;
  logic [7:0]   trace_bist_addr;
  logic [127:0] trace_bist_wdata;

  trf_sram_sp256x128 u_trace_ram (
    .clk        (clk),
    .ce         (trace_ce),
    .we         (trace_we),
    .addr       (trace_addr),
    .wdata      (trace_wdata),
    .rdata      (trace_rdata),
    .bist_en    (trace_busy),
    .bist_rd    (trace_bist_rd),
    .bist_wr    (trace_bist_wr),
    .bist_addr  (trace_bist_addr),
    .bist_wdata (trace_bist_wdata)
  );

  trf_mbist_march #(
    .ADDR_BITS (8),
    .DATA_BITS (128),
    .DEPTH     (256)
  ) u_trace_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (trace_start),
    .busy       (trace_busy),
    .done       (trace_done),
    .fail       (trace_fail),
    .bist_rd    (trace_bist_rd),
    .bist_wr    (trace_bist_wr),
    .bist_addr  (trace_bist_addr),
    .bist_wdata (trace_bist_wdata),
    .rdata      (trace_rdata)
  );

  // Register file wrapper and its engine
  logic        rename_re = 1'b0;
  logic [6:0]  rename_raddr = '0;
  logic [63:0] rename_rdata;
  logic        rename_we = 1'b0;
  logic [6:0]  rename_waddr = '0;
  logic [63:0] rename_wdata = '0;
  logic [63:0] rename_wmask = '0;
  logic        rename_start = 1'b0;
  logic        rename_busy;
  logic        rename_done;
  logic        rename_fail;
  logic        rename_bist_rd;
  logic        rename_bist_wr;
  logic [6:0]  rename_bist_addr;
  logic [63:0] rename_bist_wdata;

  trf_sram_rf128x64 u_rename_ram (
    .clk        (clk),
    .re         (rename_re),
    .raddr      (rename_raddr),
    .rdata      (rename_rdata),
    .we         (rename_we),
    .waddr      (rename_waddr),
    .wdata      (rename_wdata),
    .wmask      (rename_wmask),
    .bist_en    (rename_busy),
    .bist_rd    (rename_bist_rd),
    .bist_wr    (rename_bist_wr),
    .bist_addr  (rename_bist_addr),
    .bist_wdata (rename_bist_wdata)
  );

  trf_mbist_march #(
    .ADDR_BITS (7),
    .DATA_BITS (64),
    .DEPTH     (128)
  ) u_rename_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (rename_start),
    .busy       (rename_busy),
    .done       (rename_done),
    .fail       (rename_fail),
    .bist_rd    (rename_bist_rd),
    .bist_wr    (rename_bist_wr),
    .bist_addr  (rename_bist_addr),
    .bist_wdata (rename_bist_wdata),
    .rdata      (rename_rdata)
  );

  // Test control with the two top macros and four stand-in lanes
  logic         mbist_start = 1'b0;
  logic         any_running = 1'b0;
  logic         any_outstanding = 1'b0;
  logic         lanes_on = 1'b1;
  logic         test_hold;
  logic         lane_bist_start;
  logic [3:0]   lane_bist_done;
  logic [27:0]  lane_bist_fail;
  logic         test_reset;
  logic         desc_bist_en;
  logic         desc_bist_rd;
  logic         desc_bist_wr;
  logic [5:0]   desc_bist_addr;
  logic [255:0] desc_bist_wdata;
  logic [255:0] desc_rdata;
  logic         fstate_bist_en;
  logic         fstate_bist_rd;
  logic         fstate_bist_wr;
  logic [5:0]   fstate_bist_addr;
  logic [255:0] fstate_bist_wdata;
  logic [255:0] fstate_rdata;
  logic         status_done;
  logic [29:0]  status_fail;
  logic         status_lanes_off;
  logic         status_refused;

  trf_test_ctrl u_test_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .mbist_start       (mbist_start),
    .any_running       (any_running),
    .any_outstanding   (any_outstanding),
    .lanes_on          (lanes_on),
    .test_hold         (test_hold),
    .lane_bist_start   (lane_bist_start),
    .lane_bist_done    (lane_bist_done),
    .lane_bist_fail    (lane_bist_fail),
    .test_reset        (test_reset),
    .desc_bist_en      (desc_bist_en),
    .desc_bist_rd      (desc_bist_rd),
    .desc_bist_wr      (desc_bist_wr),
    .desc_bist_addr    (desc_bist_addr),
    .desc_bist_wdata   (desc_bist_wdata),
    .desc_rdata        (desc_rdata),
    .fstate_bist_en    (fstate_bist_en),
    .fstate_bist_rd    (fstate_bist_rd),
    .fstate_bist_wr    (fstate_bist_wr),
    .fstate_bist_addr  (fstate_bist_addr),
    .fstate_bist_wdata (fstate_bist_wdata),
    .fstate_rdata      (fstate_rdata),
    .status_done       (status_done),
    .status_fail       (status_fail),
    .status_lanes_off  (status_lanes_off),
    .status_refused    (status_refused)
  );

  trf_sram_sp64x256 u_desc_ram (
    .clk        (clk),
    .ce         (1'b0),
    .we         (1'b0),
    .addr       (6'd0),
    .wdata      ('0),
    .rdata      (desc_rdata),
    .bist_en    (desc_bist_en),
    .bist_rd    (desc_bist_rd),
    .bist_wr    (desc_bist_wr),
    .bist_addr  (desc_bist_addr),
    .bist_wdata (desc_bist_wdata)
  );

  trf_sram_sp64x256 u_fstate_ram (
    .clk        (clk),
    .ce         (1'b0),
    .we         (1'b0),
    .addr       (6'd0),
    .wdata      ('0),
    .rdata      (fstate_rdata),
    .bist_en    (fstate_bist_en),
    .bist_rd    (fstate_bist_rd),
    .bist_wr    (fstate_bist_wr),
    .bist_addr  (fstate_bist_addr),
    .bist_wdata (fstate_bist_wdata)
  );

  // Stand-in lanes finish 2,310 cycles after their start, as the trace buffer engine does
  logic [27:0] lane_fail_value = '0;
  logic [3:0]  lane_dead = '0;
  int          lane_count = 0;
  logic        lane_running = 1'b0;
  int          start_pulses = 0;
  int          reset_pulses = 0;

  initial begin
    lane_bist_done = 4'hf;
    lane_bist_fail = '0;
  end

  always @(posedge clk) begin
    if (lane_bist_start) begin
      start_pulses <= start_pulses + 1;
      lane_running <= 1'b1;
      lane_count <= 0;
      lane_bist_done <= '0;
    end else if (lane_running) begin
      lane_count <= lane_count + 1;
      if (lane_count == 2310) begin
        lane_running <= 1'b0;
        lane_bist_done <= ~lane_dead;
        lane_bist_fail <= lane_fail_value;
      end
    end
    if (test_reset)
      reset_pulses <= reset_pulses + 1;
    if (test_reset && !test_hold) begin
      errors++;
      $display("[tb] ERROR hold released before the test reset");
    end
  end

  // Run one engine and check its verdict
  task automatic run_march(input string name);
    int begin_cycle;
    logic want_fail;
    begin_cycle = cycle;
    want_fail = stuck_macro == name;
    @(negedge clk);
    if (name == "trace")
      trace_start = 1'b1;
    else
      rename_start = 1'b1;
    @(negedge clk);
    trace_start = 1'b0;
    rename_start = 1'b0;
    while (!(name == "trace" ? trace_done : rename_done))
      @(negedge clk);
    $display("[tb] %s march done after %0d cycles, fail %0b", name, cycle - begin_cycle,
             name == "trace" ? trace_fail : rename_fail);
    check({name, " fail"}, 64'(name == "trace" ? trace_fail : rename_fail), 64'(want_fail));
    check({name, " busy after done"}, 64'(name == "trace" ? trace_busy : rename_busy), 64'd0);
    repeat (20)
      @(negedge clk);
    check({name, " done held"}, 64'(name == "trace" ? trace_done : rename_done), 64'd1);
  endtask

  // Raise the start level and wait for the test control to answer
  task automatic request_test(input int wait_cycles);
    @(negedge clk);
    mbist_start = 1'b1;
    repeat (wait_cycles)
      @(negedge clk);
    mbist_start = 1'b0;
    repeat (4)
      @(negedge clk);
  endtask

  logic [29:0] want_status;
  int          begin_cycle;
  int          reset_cycle;

  initial begin
    $display("[tb] reset");
    repeat (5)
      @(negedge clk);
    rst_n = 1'b1;

    // Functional ports
    $display("[tb] functional ports");
    trace_ce = 1'b1;
    trace_we = 1'b1;
    trace_addr = 8'd3;
    trace_wdata = {4{32'hdead_beef}};
    @(negedge clk);
    trace_addr = 8'd4;
    trace_wdata = {4{32'h0123_4567}};
    @(negedge clk);
    trace_we = 1'b0;
    trace_addr = 8'd3;
    @(negedge clk);
    check("trace read 3", trace_rdata[63:0], {2{32'hdead_beef}});
    trace_addr = 8'd4;
    @(negedge clk);
    check("trace read 4", trace_rdata[127:64], {2{32'h0123_4567}});
    trace_ce = 1'b0;

    rename_we = 1'b1;
    rename_waddr = 7'd9;
    rename_wdata = 64'h1111_2222_3333_4444;
    rename_wmask = '1;
    @(negedge clk);
    rename_wdata = 64'haaaa_bbbb_cccc_dddd;
    rename_wmask = 64'h0000_ffff_0000_ffff;
    @(negedge clk);
    rename_we = 1'b0;
    rename_re = 1'b1;
    rename_raddr = 7'd9;
    @(negedge clk);
    rename_re = 1'b0;
    check("rename masked write", rename_rdata, 64'h1111_bbbb_3333_dddd);

    // Engines on their own
    $display("[tb] march on trf_sram_sp256x128");
    run_march("trace");
    $display("[tb] march on trf_sram_rf128x64");
    run_march("rename");

    // Refused requests
    $display("[tb] request while a context runs");
    any_running = 1'b1;
    request_test(8);
    any_running = 1'b0;
    check("refused", 64'(status_refused), 64'd1);
    check("lanes off", 64'(status_lanes_off), 64'd0);
    check("hold", 64'(test_hold), 64'd0);
    $display("[tb] request while the lanes are off");
    lanes_on = 1'b0;
    request_test(8);
    lanes_on = 1'b1;
    check("refused", 64'(status_refused), 64'd1);
    check("lanes off", 64'(status_lanes_off), 64'd1);
    check("lane starts", 64'(start_pulses), 64'd0);

    // Accepted request
    $display("[tb] accepted request");
    lane_fail_value = 28'h000_0400;
    begin_cycle = cycle;
    request_test(4);
    check("hold", 64'(test_hold), 64'd1);
    check("refused cleared", 64'(status_refused), 64'd0);
    check("lanes off cleared", 64'(status_lanes_off), 64'd0);
    while (!test_reset)
      @(negedge clk);
    reset_cycle = cycle;
    while (!status_done)
      @(negedge clk);
    want_status = {stuck_macro == "fstate", stuck_macro == "desc", lane_fail_value};
    $display("[tb] test ended after %0d cycles, done %0d cycles later, status fail 0x%08h",
             reset_cycle - begin_cycle, cycle - reset_cycle, status_fail);
    check("status fail", 64'(status_fail), 64'(want_status));
    check("hold dropped", 64'(test_hold), 64'd0);
    check("lane starts", 64'(start_pulses), 64'd1);
    check("test resets", 64'(reset_pulses), 64'd1);

    // Lane that never reports
    $display("[tb] request with lane 2 silent");
    lane_fail_value = '0;
    lane_dead = 4'b0100;
    begin_cycle = cycle;
    request_test(4);
    while (!status_done)
      @(negedge clk);
    want_status = {stuck_macro == "fstate", stuck_macro == "desc", 28'h01f_c000};
    $display("[tb] test ended after %0d cycles, status fail 0x%08h", cycle - begin_cycle, status_fail);
    check("status fail", 64'(status_fail), 64'(want_status));
    check("test resets", 64'(reset_pulses), 64'd2);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("[tb] ERROR time-out");
    $display("FAIL (time-out)");
    $finish;
  end

endmodule
