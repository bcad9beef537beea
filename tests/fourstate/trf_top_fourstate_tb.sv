// Four-state testbench of the block

`define LANE_UNKNOWN(lane) \
  force dut.lane.lk_credit = 'x; \
  force dut.lane.lk_free_valid = 'x; \
  force dut.lane.lk_free_ctx = 'x; \
  force dut.lane.idle = 'x; \
  force dut.lane.bist_done = 'x; \
  force dut.lane.bist_fail = 'x; \
  force dut.lane.scan_out = 'x; \
  force dut.lane.rec_valid = 'x; \
  force dut.lane.rec_ctx = 'x; \
  force dut.lane.rec_data = 'x;

`define LANE_RELEASE(lane) \
  release dut.lane.lk_credit; \
  release dut.lane.lk_free_valid; \
  release dut.lane.lk_free_ctx; \
  release dut.lane.idle; \
  release dut.lane.bist_done; \
  release dut.lane.bist_fail; \
  release dut.lane.scan_out; \
  release dut.lane.rec_valid; \
  release dut.lane.rec_ctx; \
  release dut.lane.rec_data;

`define LANE_PATTERN(lane, bits) \
  force dut.lane.lk_credit = bits[151]; \
  force dut.lane.lk_free_valid = bits[150]; \
  force dut.lane.lk_free_ctx = bits[149:146]; \
  force dut.lane.idle = bits[145]; \
  force dut.lane.bist_done = bits[144]; \
  force dut.lane.bist_fail = bits[143:137]; \
  force dut.lane.scan_out = bits[136:133]; \
  force dut.lane.rec_valid = bits[132]; \
  force dut.lane.rec_ctx = bits[131:128]; \
  force dut.lane.rec_data = bits[127:0];

`define GROUP_ENABLE(lane, register, shut) \
  force dut.g_clamp[lane].register.enable = !(shut);

module trf_top_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 3;
  localparam logic [31:0] IDCODE = 32'h10a7_0001;

  string test = "reset";
  string directory = "tests/cases/top_power";
  string names = "build/fourstate/upf_names.txt";
  int    cycles = 3000;
  int    limit = 30000;
  int    credit_delay = 6;

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [6:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [6:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   rec_valid;
  logic [15:0]  rec_ctx;
  logic [511:0] rec_data;
  logic [3:0]   crd_valid;
  logic [15:0]  crd_ctx;
  logic         pwr_off_req;
  logic         pwr_good;
  logic         tdo;
  logic [19:0]  scan_out;

  int cycle = 0;
  int errors = 0;
  int messages = 0;
  bit reset_acted = 1'b0;
  bit tap_reset_acted = 1'b0;
  bit watching = 1'b0;
  bit rail_off = 1'b0;
  bit rail_down = 1'b0;
  bit rail_cut = 1'b0;
  bit rail_back = 1'b0;
  int power_cycles = 0;
  int power_returns = 0;
  int returns_needed = 1;
  int credits_off = 0;
  bit tck_running = 1'b1;
  bit base_seen = 1'b0;
  bit power_test = 1'b0;
  int reset_edges = 0;
  logic [3:0][151:0] pattern;
  bit   [7:0] closed;

  always #0.5 clk = ~clk;
  always #10
    if (tck_running)
      tck = ~tck;

  trf_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .rec_valid   (rec_valid),
    .rec_ctx     (rec_ctx),
    .rec_data    (rec_data),
    .crd_valid   (crd_valid),
    .crd_ctx     (crd_ctx),
    .pwr_off_req (pwr_off_req),
    .pwr_good    (pwr_good),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  trf_fourstate_memory memory (
    .clk         (clk),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_credits
    trf_fourstate_credits credits (
      .clk       (clk),
      .clear     (!rst_n),
      .rec_valid (rec_valid[lane]),
      .rec_ctx   (rec_ctx[4*lane +: 4]),
      .crd_valid (crd_valid[lane]),
      .crd_ctx   (crd_ctx[4*lane +: 4])
    );
  end

  trf_fourstate_regulator regulator (
    .clk         (clk),
    .pwr_off_req (pwr_off_req),
    .pwr_good    (pwr_good)
  );

  trf_fourstate_records records (
    .clk       (clk),
    .checking  (reset_acted),
    .rec_valid (rec_valid),
    .rec_ctx   (rec_ctx),
    .rec_data  (rec_data)
  );

  // Test for X or Z with a reduction, since $isunknown of a concatenation misreads in Icarus
  function automatic bit unknown(input logic [639:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic fail(input string message);
    errors++;
    messages++;
    if (messages <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle++;
    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : 0;
  end

  // Reset the TAP first, so that CTRL_BASE is 0 before the block leaves reset
  // The idle run instead keeps tck stopped and trst_n low, which alone must clear the port. Its
  // trst_n starts unknown and falls at 1 ns, as at power-up.
  initial begin
    if ($test$plusargs("test=reset_idle")) begin
      tck_running = 1'b0;
      tms = 1'b0;
      trst_n = 1'bx;
      #1;
      trst_n = 1'b0;
      $display("cycle %0d: trst_n low with tck stopped", cycle);
    end else begin
      repeat (TAP_RESET_CYCLES) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
      tap_reset_acted = 1'b1;
      $display("cycle %0d: trst_n released after %0d tck cycles", cycle, TAP_RESET_CYCLES);
    end

    // Pulse rst_n for its minimum, mid-cycle
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    reset_acted = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("cycle %0d: rst_n released after %0d cycles", cycle, RESET_CYCLES);
  end

  // Check the control outputs in every cycle
  always @(negedge clk) begin
    if (reset_acted) begin
      if (unknown(axi_arvalid))
        fail($sformatf("axi_arvalid is %b", axi_arvalid));
      if (unknown(axi_rready))
        fail($sformatf("axi_rready is %b", axi_rready));
      if (unknown(rec_valid))
        fail($sformatf("rec_valid is %b", rec_valid));
      if (unknown(pwr_off_req))
        fail($sformatf("pwr_off_req is %b", pwr_off_req));
      if (unknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (reset_edges > 0 && {axi_arvalid, axi_rready, rec_valid, pwr_off_req} !== '0)
        fail("a handshake output is not 0 in reset");
      if (axi_arvalid === 1'b1 && unknown({axi_araddr, axi_arid, axi_arlen}))
        fail($sformatf("AR request with address %h, ID %h, length %h", axi_araddr, axi_arid,
                       axi_arlen));
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_valid[lane] === 1'b1 && unknown({rec_ctx[4*lane +: 4], rec_data[128*lane +: 128]}))
          fail($sformatf("lane %0d record with unknown context or data", lane));
      end

      // Expect every start-up to read the control stream from address 0 first
      if (rst_n !== 1'b1) begin
        base_seen = 1'b0;
      end else if (!base_seen && axi_arvalid === 1'b1 && axi_arid === 7'h40) begin
        base_seen = 1'b1;
        if (axi_araddr !== 40'h0)
          fail($sformatf("first control-stream read at %h, not at CTRL_BASE 0", axi_araddr));
        else
          $display("cycle %0d: first control-stream read at %h", cycle, axi_araddr);
      end
    end
    if (tap_reset_acted && unknown(tdo))
      fail($sformatf("tdo is %b", tdo));
  end

  // Move the TAP one step and sample tdo
  task automatic tap_step(input logic mode, output logic seen);
    @(negedge tck);
    tms = mode;
    @(posedge tck);
    seen = tdo;
  endtask

  // Read IDCODE from Test-Logic-Reset
  task automatic read_idcode();
    logic [31:0] value;
    logic        seen;
    tap_step(1'b0, seen);
    tap_step(1'b1, seen);
    tap_step(1'b0, seen);
    tap_step(1'b0, seen);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, seen);
      value[i] = seen;
    end
    tap_step(1'b1, seen);
    tap_step(1'b0, seen);
    if (value !== IDCODE)
      fail($sformatf("IDCODE read %h, expected %h", value, IDCODE));
    else
      $display("cycle %0d: IDCODE %h read through tdo", cycle, value);
  endtask

  // Follow VDD_RPL: off from the request until power is good again
  always @(posedge clk) begin
    if (power_test && reset_acted) begin
      if (!rail_off && pwr_off_req === 1'b1) begin
        rail_off = 1'b1;
        rail_down = 1'b0;
        rail_cut = 1'b1;
      end else if (rail_off && pwr_good === 1'b0) begin
        rail_down = 1'b1;
      end else if (rail_off && rail_down && pwr_good === 1'b1) begin
        rail_off = 1'b0;
        rail_back = 1'b1;
      end
      if (rail_off)
        credits_off += $countones(crd_valid);
    end
  end

  // Drive the lane outputs unknown while the rail is off
  always @(negedge clk) begin
    if (rail_cut) begin
      rail_cut = 1'b0;
      power_cycles++;
      $display("cycle %0d: VDD_RPL off, lane outputs forced unknown", cycle);
      `LANE_UNKNOWN(u_lane0)
      `LANE_UNKNOWN(u_lane1)
      `LANE_UNKNOWN(u_lane2)
      `LANE_UNKNOWN(u_lane3)
    end
    if (rail_back) begin
      rail_back = 1'b0;
      $display("cycle %0d: VDD_RPL good again, lane outputs released and lane state unknown", cycle);
      records.mark();
      power_returns++;
      `LANE_RELEASE(u_lane0)
      `LANE_RELEASE(u_lane1)
      `LANE_RELEASE(u_lane2)
      `LANE_RELEASE(u_lane3)
      $fourstate_scramble(dut.u_lane0);
      $fourstate_scramble(dut.u_lane1);
      $fourstate_scramble(dut.u_lane2);
      $fourstate_scramble(dut.u_lane3);
    end
  end

  // Reset the block 4 cycles after the first power-off request, with a regulator that still
  // removes the rail
  // The restart reads the control stream again and powers off a second time, with no reset.
  initial begin
    if ($test$plusargs("test=power_reset")) begin
      regulator.finishing = 1'b1;
      returns_needed = 2;
      wait (reset_acted && rst_n === 1'b1);
      @(posedge clk);
      while (pwr_off_req !== 1'b1)
        @(posedge clk);
      $display("cycle %0d: pwr_off_req rose", cycle);
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      $display("cycle %0d: rst_n released after %0d cycles in the power-off request", cycle,
               RESET_CYCLES);
    end
  end

  // Look for top state that turns unknown
  always @(negedge clk) begin
    if (watching) begin
      int fresh;
      fresh = $fourstate_check(cycle);
      errors += fresh;
    end
  end

  task automatic start_watch();
    $fourstate_watch(dut, "u_lane");
    $fourstate_watch(axi_arvalid);
    $fourstate_watch(axi_araddr);
    $fourstate_watch(axi_arid);
    $fourstate_watch(axi_arlen);
    $fourstate_watch(axi_rready);
    $fourstate_watch(rec_valid);
    $fourstate_watch(rec_ctx);
    $fourstate_watch(rec_data);
    $fourstate_watch(pwr_off_req);
    $fourstate_watch(tdo);
    $fourstate_watch(scan_out);
`ifndef GATE_LEVEL
    $fourstate_watch(dut.lane_free_valid);
    $fourstate_watch(dut.lane_free_ctx);
    $fourstate_watch(dut.lane_idle);
    $fourstate_watch(dut.lane_bist_done);
    $fourstate_watch(dut.lane_bist_fail);
    $fourstate_watch(dut.lane_scan_out);
`endif
    watching = 1'b1;
  endtask

  function automatic int checker_errors();
    return memory.errors + records.errors + g_credits[0].credits.errors +
           g_credits[1].credits.errors + g_credits[2].credits.errors + g_credits[3].credits.errors;
  endfunction

  task automatic finish();
    errors += checker_errors();
    $display("fourstate %s: %0d cycles, %0d reads, %0d records, %0d errors", test, cycle,
             memory.reads, records.received, errors);
    if (errors == 0)
      $display("fourstate %s: PASS", test);
    else
      $display("fourstate %s: FAIL", test);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", directory));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("names=%s", names));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    g_credits[0].credits.delay = credit_delay;
    g_credits[1].credits.delay = credit_delay;
    g_credits[2].credits.delay = credit_delay;
    g_credits[3].credits.delay = credit_delay;
    power_test = test == "power" || test == "power_reset";

`ifndef GATE_LEVEL
    // Compare each clamp of the UPF with its lane port or its clamp value
    // Each pass closes a different set of clamp groups, so that a strategy that names another
    // group's enable fails. The sequencer's enable is held open to give such a name a value.
    if (test == "upf") begin
      force dut.isolation_enable = 1'b1;
      for (int pass = 0; pass < 10; pass++) begin
        for (int group = 0; group < 8; group++)
          closed[group] = pass == 8 || pass == group;
        `GROUP_ENABLE(0, u_north_enable, closed[0])
        `GROUP_ENABLE(0, u_south_enable, closed[1])
        `GROUP_ENABLE(1, u_north_enable, closed[2])
        `GROUP_ENABLE(1, u_south_enable, closed[3])
        `GROUP_ENABLE(2, u_north_enable, closed[4])
        `GROUP_ENABLE(2, u_south_enable, closed[5])
        `GROUP_ENABLE(3, u_north_enable, closed[6])
        `GROUP_ENABLE(3, u_south_enable, closed[7])
        for (int lane = 0; lane < 4; lane++)
          pattern[lane] = {$urandom, $urandom, $urandom, $urandom, $urandom};
        `LANE_PATTERN(u_lane0, pattern[0])
        `LANE_PATTERN(u_lane1, pattern[1])
        `LANE_PATTERN(u_lane2, pattern[2])
        `LANE_PATTERN(u_lane3, pattern[3])
        #1;
        errors += $fourstate_upf(dut, names);
      end
      finish();
    end
`endif

    memory.load(directory);
    records.load(directory);
    $display("fourstate %s: case %s, credits returned after %0d cycles", test, directory,
             credit_delay);

    // Start tck only once the block has run past its first control-stream read
    if (test == "reset_idle") begin
      wait (cycle >= cycles);
      $display("cycle %0d: control outputs checked since rst_n release with tck stopped", cycle);
      tms = 1'b1;
      tck_running = 1'b1;
      repeat (TAP_RESET_CYCLES) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
      tap_reset_acted = 1'b1;
      $display("cycle %0d: tck started, trst_n released after %0d tck cycles", cycle,
               TAP_RESET_CYCLES);
    end

    // Hold TMS high for five tck cycles first, because the TAP releases trst_n through a
    // two-stage synchronizer and ignores TMS on the first two edges after it.
    wait (tap_reset_acted);
    repeat (5) @(posedge tck);
    read_idcode();

    if (test == "reset") begin
      wait (cycle >= cycles);
      $display("cycle %0d: control outputs checked since rst_n release", cycle);
    end else if (test == "reset_idle") begin
      $display("cycle %0d: test access port usable after trst_n", cycle);
    end else if (power_test) begin
      wait (cycle >= 16);
      start_watch();
      // Stop early once the run has clearly failed, since a netlist run to the limit takes an hour
      wait ((power_returns >= returns_needed && !rail_off && records.unfinished_since_mark() == 0) ||
            cycle >= limit || errors + checker_errors() > 1000);
      if (errors + checker_errors() > 1000)
        $display("cycle %0d: stopped after more than 1000 errors", cycle);
      else if (cycle >= limit)
        fail($sformatf("%0d streams have not run again in full after %0d cycles",
                       records.unfinished_since_mark(), limit));
      repeat (200) @(posedge clk);
      records.summary();
      $display("cycle %0d: %0d power cycles, regulator fell %0d and rose %0d times", cycle,
               power_cycles, regulator.falls, regulator.rises);
      $display("cycle %0d: %0d credits returned while VDD_RPL was off", cycle, credits_off);
      if (power_returns < returns_needed)
        fail($sformatf("VDD_RPL was switched off and on %0d times, not %0d", power_returns,
                       returns_needed));
      $display("cycle %0d: %0d signals of the top went unknown", cycle, $fourstate_offenders());
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    finish();
  end

endmodule
