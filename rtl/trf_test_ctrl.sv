// Memory test control

module trf_test_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_start,
  input  logic         any_running,
  input  logic         any_outstanding,
  input  logic         lanes_on,
  output logic         test_hold,
  output logic         lane_bist_start,
  input  logic [3:0]   lane_bist_done,
  input  logic [27:0]  lane_bist_fail,
  output logic         test_reset,
  output logic         desc_bist_en,
  output logic         desc_bist_rd,
  output logic         desc_bist_wr,
  output logic [5:0]   desc_bist_addr,
  output logic [255:0] desc_bist_wdata,
  input  logic [255:0] desc_rdata,
  output logic         fstate_bist_en,
  output logic         fstate_bist_rd,
  output logic         fstate_bist_wr,
  output logic [5:0]   fstate_bist_addr,
  output logic [255:0] fstate_bist_wdata,
  input  logic [255:0] fstate_rdata,
  output logic         status_done,
  output logic [29:0]  status_fail,
  output logic         status_lanes_off,
  output logic         status_refused
);

  logic        start_level;
  logic        start_seen;
  logic        request;
  logic        ready;
  logic        accept;
  logic        refuse;
  logic        testing;
  logic        reporting;
  logic [11:0] timer;
  logic        settled;
  logic        timed_out;
  logic        finish;
  logic [3:0]  lane_done;
  logic [27:0] lane_fail;
  logic [27:0] lane_result;
  logic        desc_done;
  logic        desc_fail;
  logic        fstate_done;
  logic        fstate_fail;

  trf_sync u_start_sync (
    .clk (clk),
    .d   (mbist_start),
    .q   (start_level)
  );

  // Detect a rise of the start level
  // The edge detector resets to 1 to avoid starting a test from a level left high across a block reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      start_seen <= 1'b1;
    else
      start_seen <= start_level;
  end

  assign request = start_level & ~start_seen & ~test_hold & ~reporting;
  assign ready = ~any_running & ~any_outstanding & lanes_on;
  assign accept = request & ready;
  assign refuse = request & ~ready;

  // Register the lane results at the partition boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done <= '0;
      lane_fail <= '0;
    end else begin
      lane_done <= lane_bist_done;
      lane_fail <= lane_bist_fail;
    end
  end

  trf_mbist_march #(
    .ADDR_BITS (6),
    .DATA_BITS (256),
    .DEPTH     (64)
  ) u_desc_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (lane_bist_start),
    .busy       (desc_bist_en),
    .done       (desc_done),
    .fail       (desc_fail),
    .bist_rd    (desc_bist_rd),
    .bist_wr    (desc_bist_wr),
    .bist_addr  (desc_bist_addr),
    .bist_wdata (desc_bist_wdata),
    .rdata      (desc_rdata)
  );

  trf_mbist_march #(
    .ADDR_BITS (6),
    .DATA_BITS (256),
    .DEPTH     (64)
  ) u_fstate_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (lane_bist_start),
    .busy       (fstate_bist_en),
    .done       (fstate_done),
    .fail       (fstate_fail),
    .bist_rd    (fstate_bist_rd),
    .bist_wr    (fstate_bist_wr),
    .bist_addr  (fstate_bist_addr),
    .bist_wdata (fstate_bist_wdata),
    .rdata      (fstate_rdata)
  );

  // Wait for every engine or the time-out
  // The first 16 cycles are skipped because the lanes still show done from the previous test.
  // The time-out of 4,095 cycles leaves a wide margin over the 2,307 cycles of the trace buffer march.
  assign settled = |timer[11:4];
  assign timed_out = &timer;
  assign finish = testing & ((settled & (&lane_done) & desc_done & fstate_done) | timed_out);

  // Count a lane that never reported as failing on all its macros
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_result[7*lane+6:7*lane] = lane_done[lane] ? lane_fail[7*lane+6:7*lane] : 7'h7f;
  end

  // Count test and report cycles
  always_ff @(posedge clk) begin
    if (!rst_n)
      timer <= '0;
    else if (accept || finish)
      timer <= '0;
    else if (testing || reporting)
      timer <= timer + 1'b1;
  end

  // Run the test and reset the block after it
  // The hold stays on through the reset cycle because held logic must not run on state left by the test.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      testing <= 1'b0;
      test_hold <= 1'b0;
      reporting <= 1'b0;
      lane_bist_start <= 1'b0;
      test_reset <= 1'b0;
    end else begin
      lane_bist_start <= accept;
      test_reset <= finish;
      if (accept)
        testing <= 1'b1;
      else if (finish)
        testing <= 1'b0;
      if (accept)
        test_hold <= 1'b1;
      else if (test_reset)
        test_hold <= 1'b0;
      if (finish)
        reporting <= 1'b1;
      else if (reporting && &timer[5:0])
        reporting <= 1'b0;
    end
  end

  // Update the status register
  // Done rises 64 cycles after the fail bits, more than three tck periods at 50 MHz. The test access
  // port samples every status bit through its own synchronizer and must never see done with stale fail bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_fail <= '0;
      status_lanes_off <= 1'b0;
      status_refused <= 1'b0;
    end else if (accept) begin
      status_done <= 1'b0;
      status_fail <= '0;
      status_lanes_off <= 1'b0;
      status_refused <= 1'b0;
    end else begin
      if (refuse)
        status_refused <= 1'b1;
      if (refuse && !lanes_on)
        status_lanes_off <= 1'b1;
      if (finish) begin
        status_fail[27:0] <= lane_result;
        status_fail[28] <= ~desc_done | desc_fail;
        status_fail[29] <= ~fstate_done | fstate_fail;
      end
      if (reporting && &timer[5:0])
        status_done <= 1'b1;
    end
  end

endmodule
