// Lane partition testbench

module trf_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ERROR_LIMIT = 20;

  // Clock, reset and plusargs
  real   period_ns = 1.0;
  string test = "workload";
  string directory;
  int    watchdog = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic active = 1'b0;
  logic bist_start = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;

  // Lane ports
  logic         lk_valid;
  logic [3:0]   lk_ctx;
  logic [127:0] lk_data;
  logic         lk_credit;
  logic         lk_free_valid;
  logic [3:0]   lk_free_ctx;
  logic         ctl_valid;
  logic         ctl_start;
  logic [3:0]   ctl_ctx;
  logic [5:0]   ctl_base;
  logic [5:0]   ctl_size;
  logic         idle;
  logic         bist_done;
  logic [6:0]   bist_fail;
  logic [3:0]   scan_out;
  logic         rec_valid;
  logic [3:0]   rec_ctx;
  logic [127:0] rec_data;
  logic [47:0]  crd_count;
  logic         crd_valid;
  logic [3:0]   crd_ctx;

  // Bench state
  int  cycle = 0;
  bit  started = 1'b0;
  bit  bist_running = 1'b0;
  int  reset_age = 0;
  int  errors = 0;
  int  records = 0;
  int  quiet = 0;
  int  emitted [16];
  int  idle_checks = 0;
  int  busy_checks = 0;
  logic pipeline_hold = 1'b0;
  bit   stop_run = 1'b0;

  // Stop plan of the stop run
  int  stops_left [16];
  int  stop_at [16];
  bit  stop_pending [16];

  // Steady-window figure
  int window_low = 0;
  int window_high = 0;
  int window_start = -1;
  int window_end = -1;
  int window_start_count = 0;
  int window_end_count = 0;

  // Worst 1,000-cycle window of one context
  bit rate_on = 1'b0;
  bit rate_slot [1000];
  int rate_ctx = 0;
  int rate_sum = 0;
  int rate_index = 0;
  int rate_cycles = 0;
  int rate_records = 0;
  int rate_worst = -1;
  int rate_worst_end = 0;
  int rate_lowest = -1;

  // Cycles without port activity that count as a hang, 0 for none
  int hang_limit = 0;

  trf_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_valid      (lk_valid),
    .lk_ctx        (lk_ctx),
    .lk_data       (lk_data),
    .lk_credit     (lk_credit),
    .lk_free_valid (lk_free_valid),
    .lk_free_ctx   (lk_free_ctx),
    .ctl_valid     (ctl_valid),
    .ctl_start     (ctl_start),
    .ctl_ctx       (ctl_ctx),
    .ctl_base      (ctl_base),
    .ctl_size      (ctl_size),
    .idle          (idle),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rec_valid     (rec_valid),
    .rec_ctx       (rec_ctx),
    .rec_data      (rec_data),
    .crd_count     (crd_count)
  );

  trf_lane_feeder feeder (
    .clk           (clk),
    .active        (active),
    .checking      (started && rst_n),
    .lane_rst_n    (rst_n),
    .lk_valid      (lk_valid),
    .lk_ctx        (lk_ctx),
    .lk_data       (lk_data),
    .lk_credit     (lk_credit),
    .lk_free_valid (lk_free_valid),
    .lk_free_ctx   (lk_free_ctx),
    .ctl_valid     (ctl_valid),
    .ctl_start     (ctl_start),
    .ctl_ctx       (ctl_ctx),
    .ctl_base      (ctl_base),
    .ctl_size      (ctl_size)
  );

  trf_timing_pipeline pipeline (
    .clk       (clk),
    .clear     (!started),
    .checking  (started),
    .hold      (pipeline_hold),
    .lane      (0),
    .rec_valid (rec_valid),
    .rec_ctx   (rec_ctx),
    .crd_valid (crd_valid),
    .crd_ctx   (crd_ctx)
  );

  trf_credit_counters counters (
    .clk       (clk),
    .clear     (!started),
    .rec_valid (rec_valid),
    .rec_ctx   (rec_ctx),
    .crd_valid (crd_valid),
    .crd_ctx   (crd_ctx),
    .crd_count (crd_count)
  );

  trf_record_checker streams (
    .clk       (clk),
    .checking  (started),
    .rec_valid ({3'b000, rec_valid}),
    .rec_ctx   ({12'h000, rec_ctx}),
    .rec_data  ({384'd0, rec_data})
  );

  // Generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic int error_total();
    return errors + feeder.errors + pipeline.errors + counters.errors + streams.errors;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish();
    int total;
    total = error_total();
    $display("cycle %0d: %0d records, %0d flits, %0d words freed, %0d idle and %0d busy checks, %0d errors",
             cycle, records, feeder.flit_count, feeder.free_count, idle_checks, busy_checks, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic phase(input string name);
    $display("cycle %0d: %s", cycle, name);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Change rst_n on the falling edge. Verilator runs an initial block's nonblocking writes
  // as blocking ones, so a change at the rising edge reached the RTL flops one edge before
  // the netlist's.
  task automatic drive_reset(input logic level);
    @(negedge clk);
    rst_n <= level;
    @(posedge clk);
  endtask

  // Hold rst_n low, and let the link run again one edge before the release
  task automatic lane_reset(input int cycles);
    drive_reset(1'b0);
    active <= 1'b0;
    @(posedge clk);
    feeder.clear();
    wait_cycles(cycles - 2);
    active <= 1'b1;
    drive_reset(1'b1);
  endtask

  task automatic wait_for_end(input string name);
    while (!(streams.incomplete() == 0 && feeder.settled() && quiet >= 200))
      @(posedge clk);
    phase($sformatf("%s: every stream complete, %0d cycles quiet", name, quiet));
    streams.check_complete(name);
    if (feeder.words_held() != 0)
      fail($sformatf("%0d trace-buffer words never freed", feeder.words_held()));
    if (!idle)
      fail("lane not idle at the end");
  endtask

  task automatic run_plain();
    feeder.start_all();
    wait_for_end(test);
  endtask

  task automatic run_reset();
    feeder.start_all();
    while (!(streams.total_received >= streams.total_expected / 3))
      @(posedge clk);

    // Queue the starts in reset, so that the first reaches the lane with the release
    phase("rst_n asserted in mid-traffic");
    drive_reset(1'b0);
    active <= 1'b0;
    @(posedge clk);
    feeder.clear();
    streams.restart();
    feeder.start_all();
    wait_cycles(14);
    active <= 1'b1;
    drive_reset(1'b1);
    @(posedge clk);
    if (!(ctl_valid && ctl_start))
      fail("no start in the first cycle after the reset");
    phase("rst_n released, start in the first cycle");
    wait_for_end("after reset");

    // Stop and start every context again, which must clear its state as a reset does, and
    // return credits slowly so that every output queue fills
    phase("every context stopped and started again, credits slow");
    pipeline.configure(4, 60, 50);
    streams.restart();
    for (int c = 0; c < 16; c++)
      if (feeder.used[c])
        feeder.stop(c, 1'b1, 1'b0);
    wait_for_end("after the restart");

    // Run each context alone with a slow round trip, so that its window fills while the link
    // delivers a block and runs dry between blocks
    phase("each context alone, freed words back after 60 cycles");
    feeder.configure(60, 100);
    pipeline.configure(1, 1, 100);
    streams.restart();
    for (int c = 0; c < 16; c++) begin
      if (feeder.used[c]) begin
        feeder.stop(c, 1'b1, 1'b0);
        while (!(streams.complete(c) && feeder.settled()))
          @(posedge clk);
      end
    end
    wait_for_end("each context alone");

    // Load lane_start over the state of lane_workload, then run it twice
    phase("every context stopped, case lane_start");
    for (int c = 0; c < 16; c++)
      if (feeder.used[c])
        feeder.stop(c, 1'b0, 1'b0);
    while (!feeder.settled())
      @(posedge clk);
    feeder.configure(30, 100);
    feeder.load("tests/cases/lane_start");
    streams.load("tests/cases/lane_start", 16);
    feeder.start_all();
    wait_for_end("lane_start");
    phase("lane_start stopped and started again");
    streams.restart();
    for (int c = 0; c < 16; c++)
      if (feeder.used[c])
        feeder.stop(c, 1'b1, 1'b0);
    wait_for_end("lane_start again");
  endtask

  task automatic run_stop();
    for (int c = 0; c < 16; c++) begin
      stops_left[c] = feeder.used[c] ? 1 + c % 2 : 0;
      stop_at[c] = int'($urandom_range(streams.length[c] * 3 / 4));
    end
    feeder.start_all();
    wait_for_end(test);
    phase($sformatf("%0d stops, %0d with a flit in the same cycle", feeder.stops,
                    feeder.stops_with_flit));
    if (feeder.stops_with_flit == 0)
      fail("no stop met a flit of its context");
  endtask

  // Take the steady-window figure of the records so far
  task automatic report_figure();
    int rate;
    if (window_end - window_start < 2000) begin
      fail($sformatf("steady window of %0d cycles is shorter than 2000", window_end - window_start));
    end else begin
      $display("steady window: cycles %0d to %0d, %0d records", window_start, window_end,
               window_end_count - window_start_count);
      rate = ((window_end_count - window_start_count) * 1000 + (window_end - window_start) / 2)
             / (window_end - window_start);
      $display("FIGURE records_per_kcycle %0d", rate);

      // A lone context with prompt credits must present a record in every cycle
      if (test != "workload" && rate < 1000)
        fail("one context does not present a record in every cycle");
    end
  endtask

  // Start the worst-window count of one context
  task automatic rate_begin(input int c);
    foreach (rate_slot[i])
      rate_slot[i] = 1'b0;
    rate_ctx = c;
    rate_sum = 0;
    rate_index = 0;
    rate_cycles = 0;
    rate_records = 0;
    rate_worst = -1;
    rate_on = 1'b1;
  endtask

  // Report the worst window, which must hold a record in every cycle
  task automatic rate_end(input string name);
    rate_on = 1'b0;
    if (rate_cycles < 2000) begin
      fail($sformatf("%s: measured %0d cycles, fewer than 2000", name, rate_cycles));
    end else begin
      phase($sformatf("%s: context %0d, %0d records in %0d cycles, worst 1,000-cycle window %0d records (cycles %0d to %0d)",
                      name, rate_ctx, rate_records, rate_cycles, rate_worst, rate_worst_end - 999,
                      rate_worst_end));
      if (rate_lowest < 0 || rate_worst < rate_lowest)
        rate_lowest = rate_worst;
      if (rate_worst < 1000)
        fail($sformatf("%s: context %0d presents %0d records in its worst 1,000-cycle window, below 1,000",
                       name, rate_ctx, rate_worst));
    end
  endtask

  // Count a context's records between 10% and 90% of its stream
  task automatic measure(input int c, input string name);
    while (emitted[c] < streams.length[c] / 10)
      @(posedge clk);
    rate_begin(c);
    while (emitted[c] < streams.length[c] - streams.length[c] / 10)
      @(posedge clk);
    rate_end(name);
  endtask

  // Start a context and wait until the lane has the start, so that its count is cleared
  task automatic start_now(input int c);
    feeder.start(c);
    while (!feeder.running[c])
      @(posedge clk);
    wait_cycles(2);
  endtask

  task automatic place(input int c, input int base, input int size);
    feeder.base[c] = base;
    feeder.size[c] = size;
    feeder.words[c] = 4 * (size == 0 ? 64 : size);
  endtask

  // Stop every running context, then run the given ones in new regions
  task automatic run_regions(input string name, input int contexts [$], input int bases [$],
                             input int sizes [$]);
    phase(name);
    for (int c = 0; c < 16; c++)
      if (feeder.running[c])
        feeder.stop(c, 1'b0, 1'b0);
    while (!feeder.settled())
      @(posedge clk);
    streams.restart();
    for (int c = 0; c < 16; c++)
      streams.set_mode(c, 0);
    foreach (contexts[i]) begin
      place(contexts[i], bases[i], sizes[i]);
      streams.set_mode(contexts[i], 1);
      feeder.start(contexts[i]);
    end
    wait_for_end(name);
  endtask

  // Run the case's regions, then every size from 1 to 63 steps beside its complement, then 64
  task automatic run_region();
    hang_limit = 2000;
    phase("regions of the case");
    run_plain();
    for (int size = 1; size <= 32; size++)
      run_regions($sformatf("regions of %0d and %0d steps", size, 64 - size),
                  '{size % 16, (size + 8) % 16}, '{5 * size % 64, 6 * size % 64}, '{size, 64 - size});
    run_regions("region of 64 steps", '{0}, '{37}, '{0});
  endtask

  // Measure context 11 while other contexts keep their credits with records still to decode
  task automatic run_hold();
    int base;
    int size;
    bit waiting;

    phase("context 11, then context 3 in 16 steps with its credits kept");
    base = feeder.base[3];
    size = feeder.size[3];
    for (int c = 0; c < 16; c++)
      if (c != 3 && c != 11)
        streams.set_mode(c, 0);
    place(3, 48, 16);
    pipeline.keep(3, 1'b1);
    start_now(11);
    wait_cycles(200);
    start_now(3);
    while (emitted[3] < 8)
      @(posedge clk);
    measure(11, "beside context 3");
    pipeline.keep(3, 1'b0);
    wait_for_end("context 3 released");

    phase("context 11, then the other 15 contexts in one step each with their credits kept");
    feeder.stop(3, 1'b0, 1'b0);
    feeder.stop(11, 1'b0, 1'b0);
    while (!feeder.settled())
      @(posedge clk);
    place(3, base, size);
    streams.restart();
    for (int c = 0; c < 16; c++)
      streams.set_mode(c, 1);
    start_now(11);
    wait_cycles(200);
    for (int c = 0; c < 16; c++) begin
      if (c != 11) begin
        pipeline.keep(c, 1'b1);
        start_now(c);
      end
    end
    waiting = 1'b1;
    while (waiting) begin
      @(posedge clk);
      waiting = 1'b0;
      for (int c = 0; c < 16; c++)
        if (c != 11 && emitted[c] < 8)
          waiting = 1'b1;
    end
    measure(11, "beside 15 contexts");
    for (int c = 0; c < 16; c++)
      pipeline.keep(c, 1'b0);
    wait_for_end("15 contexts released");

    // Leave context 14 waiting for a block with the shared slot, then measure context 11
    // Context 14 runs the trace of context 11, cut short after a number of blocks, so that its
    // last record crosses into a word that never comes. It must give up the slot, which context
    // 11 needs for a record in every cycle. The slot that holds the last word depends on where
    // the trace is cut, so three cuts are run.
    for (int blocks = 6; blocks <= 8; blocks++) begin
      string name;
      name = $sformatf("context 14 cut after %0d blocks", blocks);
      phase($sformatf("%s as owner of the shared slot, then context 11", name));
      for (int c = 0; c < 16; c++)
        if (feeder.running[c])
          feeder.stop(c, 1'b0, 1'b0);
      while (!feeder.settled())
        @(posedge clk);
      streams.restart();
      for (int c = 0; c < 16; c++)
        streams.set_mode(c, 0);
      streams.set_mode(11, 1);
      streams.set_mode(14, 3);
      place(14, 48, 16);
      feeder.first[14] = feeder.first[11];
      feeder.length[14] = 4 * blocks;
      streams.first[14] = streams.first[11];
      streams.length[14] = streams.length[11];

      start_now(14);
      while (!(feeder.sent[14] == 4 * blocks && feeder.reserved[14] == 0))
        @(posedge clk);
      wait_cycles(100);
      start_now(11);
      measure(11, name);
      while (!streams.complete(11))
        @(posedge clk);
      feeder.stop(14, 1'b0, 1'b0);
      wait_for_end(name);
    end
  endtask

  // Run context 6 at a memory latency of 100 cycles, then of 480
  task automatic run_mixed();
    phase("latency 100");
    feeder.start(6);
    measure(6, "latency 100");
    wait_for_end("latency 100");

    phase("latency 480");
    feeder.stop(6, 1'b0, 1'b0);
    while (!feeder.settled())
      @(posedge clk);
    feeder.configure(490, 100);
    streams.restart();
    start_now(6);
    measure(6, "latency 480");
    wait_for_end("latency 480");
  endtask

  task automatic run_burst();
    feeder.configure_burst(2);
    feeder.start(13);
    measure(13, "two reads back to back");
    wait_for_end(test);
  endtask

  // Run the long trace in context 9 alone, then in the other 15 contexts at once, so that
  // every context's copy of the rename half flags passes 32,768 and 65,536 records. The
  // starts are spread out, so that the contexts reach the half boundaries at different times.
  task automatic run_long();
    run_plain();
    report_figure();

    phase("long trace in the other 15 contexts, started 2,048 cycles apart");
    feeder.stop(9, 1'b0, 1'b0);
    wait_cycles(200);
    for (int c = 0; c < 16; c++) begin
      if (c != 9) begin
        feeder.used[c] = 1'b1;
        feeder.first[c] = feeder.first[9];
        feeder.length[c] = feeder.length[9];
        feeder.base[c] = 4 * c;
        feeder.size[c] = 4;
        feeder.words[c] = 16;
        streams.first[c] = streams.first[9];
        streams.length[c] = streams.length[9];
        streams.set_mode(c, 1);
      end
    end
    for (int c = 0; c < 16; c++) begin
      if (c != 9) begin
        feeder.start(c);
        wait_cycles(2048);
      end
    end
    wait_for_end("15 contexts");
  endtask

  task automatic run_bist();
    int start_cycle;

    // Test with records waiting to leave, which must not appear while it runs
    feeder.start_all();
    while (!(streams.total_received >= 500))
      @(posedge clk);
    phase("memory test in traffic");
    @(posedge clk);
    active <= 1'b0;
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    @(posedge clk);
    bist_running = 1'b1;
    start_cycle = cycle;
    while (!bist_done && cycle - start_cycle < 20000)
      @(posedge clk);
    bist_running = 1'b0;
    phase($sformatf("memory test in traffic done %b, fail %b", bist_done, bist_fail));
    if (!bist_done || bist_fail != '0)
      fail("memory test in traffic did not pass");
    lane_reset(16);
    streams.restart();

    // Test from reset
    phase("memory test");
    @(posedge clk);
    bist_start <= 1'b1;
    bist_running = 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    start_cycle = cycle;
    while (!bist_done && cycle - start_cycle < 20000)
      @(posedge clk);
    bist_running = 1'b0;
    phase($sformatf("memory test done %b after %0d cycles, fail %b", bist_done,
                    cycle - start_cycle, bist_fail));
    if (!bist_done || bist_fail != '0)
      fail("memory test did not pass");

    // Done and fail hold until the next start
    wait_cycles(100);
    if (!bist_done || bist_fail != '0)
      fail("bist_done did not hold");
    @(posedge clk);
    bist_start <= 1'b1;
    bist_running = 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    wait_cycles(4);
    if (bist_done)
      fail("bist_done held through a new start");
    start_cycle = cycle;
    while (!bist_done && cycle - start_cycle < 20000)
      @(posedge clk);
    bist_running = 1'b0;
    if (!bist_done || bist_fail != '0)
      fail("second memory test did not pass");

    // Reset clears done, then the lane must run a case
    lane_reset(16);
    @(posedge clk);
    if (bist_done)
      fail("bist_done held through a reset");
    phase("case after the memory test");
    run_plain();
  endtask

  // Per-cycle checks
  always @(posedge clk) begin
    if (reset_age >= 1 && !rst_n && (rec_valid || lk_free_valid))
      fail($sformatf("in reset: rec_valid %b, lk_free_valid %b", rec_valid, lk_free_valid));
    if (!rst_n)
      reset_age++;
    else
      reset_age = 0;

    // The lane's chains end on a flop, so its scan_out moves in functional
    // mode. Only the top's pins read 0 while scan_en is 0 (Madrone-TRF
    // interface, Block ports), and the top bench checks them.
    if (started) begin
      if (bist_running && (rec_valid || lk_free_valid))
        fail($sformatf("rec_valid %b, lk_free_valid %b while the memory test runs", rec_valid,
                       lk_free_valid));

      // Count records of each run
      if (ctl_valid && ctl_start)
        emitted[ctl_ctx] = 0;
      if (rec_valid) begin
        records++;
        emitted[rec_ctx]++;
      end
      if (rec_valid || lk_valid || lk_free_valid || ctl_valid || !rst_n || bist_running)
        quiet = 0;
      else
        quiet++;

      // Idle must follow the complete records that the lane holds
      if (quiet >= 64) begin
        bit busy;
        busy = 1'b0;
        for (int c = 0; c < 16; c++)
          if (feeder.running[c] && feeder.complete_records[c] > emitted[c])
            busy = 1'b1;
        if (busy) begin
          busy_checks++;
          if (idle)
            fail("idle while the lane holds a complete record");
        end else begin
          idle_checks++;
          if (!idle)
            fail("not idle with no complete record in the lane");
        end
      end

      // Stop and restart contexts in the stop run
      if (stop_run) begin
        if (ctl_valid && ctl_start)
          stop_pending[ctl_ctx] = 1'b0;
        for (int c = 0; c < 16; c++) begin
          if (stops_left[c] > 0 && !stop_pending[c] && feeder.running[c]
              && emitted[c] >= stop_at[c]) begin
            feeder.stop(c, 1'b1, stops_left[c] > 1 || c % 2 == 0);
            stop_pending[c] = 1'b1;
            stops_left[c]--;
            stop_at[c] = c % 4 == 1 ? 0 : int'($urandom_range(streams.length[c] / 2));
          end
        end
      end

      // Steady window between 10% and 90% of the expected records
      if (window_start < 0 && records >= window_low) begin
        window_start = cycle;
        window_start_count = records;
      end
      if (window_end < 0 && records >= window_high) begin
        window_end = cycle;
        window_end_count = records;
      end

      // Slide the worst-window count by one cycle
      if (rate_on) begin
        bit hit;
        hit = rec_valid && int'(rec_ctx) == rate_ctx;
        rate_sum += int'(hit) - int'(rate_slot[rate_index]);
        rate_slot[rate_index] = hit;
        rate_index = (rate_index + 1) % 1000;
        rate_cycles++;
        rate_records += int'(hit);
        if (rate_cycles >= 1000 && (rate_worst < 0 || rate_sum < rate_worst)) begin
          rate_worst = rate_sum;
          rate_worst_end = cycle;
        end
      end

      if (cycle % 5000 == 0)
        $display("cycle %0d: %0d records, %0d flits, %0d streams incomplete", cycle, records,
                 feeder.flit_count, streams.incomplete());

      if (hang_limit > 0 && quiet >= hang_limit && streams.incomplete() != 0) begin
        fail($sformatf("hang: nothing on the ports for %0d cycles, %0d streams incomplete", quiet,
                       streams.incomplete()));
        streams.check_complete("hang");
        finish();
      end
    end

    if (error_total() > ERROR_LIMIT) begin
      $display("ERROR cycle %0d: too many errors", cycle);
      finish();
    end
    if (cycle >= watchdog) begin
      fail($sformatf("watchdog: %0d cycles, %0d streams incomplete, %0d quiet cycles", cycle,
                     streams.incomplete(), quiet));
      streams.check_complete("watchdog");
      finish();
    end
    cycle++;
  end

  initial begin
    foreach (emitted[c]) begin
      emitted[c] = 0;
      stops_left[c] = 0;
      stop_at[c] = 0;
      stop_pending[c] = 1'b0;
    end
    void'($value$plusargs("test=%s", test));
    stop_run = test == "stop";
    case (test)
      "reset":   directory = "tests/cases/lane_workload";
      "bist":    directory = "tests/cases/lane_neighbours";
      default:   directory = {"tests/cases/lane_", test};
    endcase
    $display("test %s, case %s, clk period %0.3f ns", test, directory, period_ns);

    feeder.load(directory);
    streams.load(directory, 16);
    window_low = streams.total_expected / 10;
    window_high = streams.total_expected - streams.total_expected / 10;
    $display("%0d expected records", streams.total_expected);

    // Settings of each run
    if (test == "long")
      watchdog = 1300000;
    if (test == "reset")
      watchdog = 60000;
    if (test == "region")
      watchdog = 100000;
    case (test)
      "workload", "neighbours", "long", "stop", "reset", "bist", "region": feeder.configure(30, 100);
      "single", "mixed", "burst": feeder.configure(110, 100);
      "hold": feeder.configure(50, 100);
      "stalls": begin
        feeder.configure(40, 70);
        pipeline.configure(4, 60, 50);
      end
      default: begin
        fail($sformatf("unknown test %s", test));
        finish();
      end
    endcase

    // Reset the lane and the counters together
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(19);
    active <= 1'b1;
    drive_reset(1'b1);
    started = 1'b1;

    case (test)
      "reset": run_reset();
      "stop":  run_stop();
      "bist":  run_bist();
      "long":  run_long();
      "region": run_region();
      "hold":  run_hold();
      "mixed": run_mixed();
      "burst": run_burst();
      default: run_plain();
    endcase

    if (test == "workload" || test == "single" || test == "neighbours")
      report_figure();
    if (rate_lowest >= 0)
      $display("FIGURE records_per_kcycle %0d", rate_lowest);
    finish();
  end

  // Pause credit returns now and then in the stall run
  initial begin
    while (!started)
      @(posedge clk);
    if (test == "stalls") begin
      forever begin
        wait_cycles(400);
        pipeline_hold = 1'b1;
        wait_cycles(250);
        pipeline_hold = 1'b0;
      end
    end
  end

endmodule
