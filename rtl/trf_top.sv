// Madrone-TRF top level

module trf_top (
  input  logic         clk,
  input  logic         rst_n,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [6:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [6:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic [3:0]   rec_valid,
  output logic [15:0]  rec_ctx,
  output logic [511:0] rec_data,
  input  logic [3:0]   crd_valid,
  input  logic [15:0]  crd_ctx,
  output logic         pwr_off_req,
  input  logic         pwr_good,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Resets
  logic        block_rst_n;
  logic        func_rst_n;
  logic [10:0] settle_count;
  logic        settled;
  logic        discard;

  // Test access port and memory test
  logic         mbist_start;
  logic [39:0]  ctrl_base;
  logic         test_mode;
  logic         status_done;
  logic [29:0]  status_fail;
  logic         status_lanes_off;
  logic         status_refused;
  logic         test_hold;
  logic         test_reset;
  logic         lane_test_start;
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

  // Fetch, parser and distributor
  logic         ar_valid;
  logic         r_ready;
  logic         done_valid;
  logic [6:0]   done_id;
  logic         control_valid;
  logic [255:0] control_data;
  logic         control_room;
  logic         control_issue;
  logic         distributor_busy;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_ctx;
  logic [33:0]  cmd_address;
  logic [23:0]  cmd_length;
  logic [5:0]   cmd_base;
  logic [5:0]   cmd_size;
  logic         cmd_done;
  logic         command_valid;
  logic [1:0]   command_lane;
  logic         command_start;
  logic [3:0]   command_ctx;
  logic [5:0]   command_base;
  logic [5:0]   command_size;
  logic [63:0]  context_live;
  logic         any_running;
  logic         reads_outstanding;

  // Power sequencer
  logic power_off;
  logic power_on;
  logic isolation_enable;
  logic lane_reset_n;
  logic lanes_on;
  logic lanes_off;
  logic lanes_live;
  logic draining;

  // Lane ports, before and after the clamps
  logic [3:0]          lk_valid;
  logic [3:0][3:0]     lk_ctx;
  logic [3:0][127:0]   lk_data;
  logic [3:0]          ctl_valid;
  logic [3:0]          ctl_start;
  logic [3:0][3:0]     ctl_ctx;
  logic [3:0][5:0]     ctl_base;
  logic [3:0][5:0]     ctl_size;
  logic [3:0]          lane_rst_n;
  logic [3:0]          lane_bist_start;
  logic [3:0][47:0]    crd_count;
  logic [3:0]          raw_credit;
  logic [3:0]          raw_free_valid;
  logic [3:0][3:0]     raw_free_ctx;
  logic [3:0]          raw_idle;
  logic [3:0]          raw_bist_done;
  logic [3:0][6:0]     raw_bist_fail;
  logic [3:0][3:0]     raw_scan_out;
  logic [3:0]          raw_rec_valid;
  logic [3:0][3:0]     raw_rec_ctx;
  logic [3:0][127:0]   raw_rec_data;
  logic [3:0]          lane_credit;
  logic [3:0]          lane_free_valid;
  logic [3:0][3:0]     lane_free_ctx;
  logic [3:0]          lane_idle;
  logic [3:0]          lane_bist_done;
  logic [3:0][6:0]     lane_bist_fail;
  logic [3:0][3:0]     lane_scan_out;
  logic [3:0]          lane_rec_valid;
  logic [3:0][3:0]     lane_rec_ctx;
  logic [3:0][127:0]   lane_rec_data;
  logic [3:0]          free_valid;
  logic [3:0][3:0]     free_ctx;
  logic [3:0]          idle;
  logic [3:0]          bist_done;
  logic [3:0][6:0]     bist_fail;

  // Synchronize the block reset
  trf_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_n       (block_rst_n)
  );

  // Reset the functional logic after a memory test as well
  // A single cycle of test_reset is enough, because the top's resets are synchronous and the
  // sequencer then holds the lanes in reset for its own 16 cycles.
  assign func_rst_n = block_rst_n & ~test_reset;

  // Time the post-reset interval
  always_ff @(posedge clk) begin
    if (!func_rst_n)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 1'b1;
  end

  assign settled = settle_count[10];
  assign discard = ~settled | test_hold;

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

  trf_test_ctrl u_test_ctrl (
    .clk               (clk),
    .rst_n             (block_rst_n),
    .mbist_start       (mbist_start),
    .any_running       (any_running),
    .any_outstanding   (reads_outstanding),
    .lanes_on          (lanes_on),
    .test_hold         (test_hold),
    .lane_bist_start   (lane_test_start),
    .lane_bist_done    (bist_done),
    .lane_bist_fail    (bist_fail),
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

  trf_fetch u_fetch (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .block_rst_n       (block_rst_n),
    .ctrl_base         (ctrl_base),
    .lanes_on          (lanes_on),
    .lanes_off         (lanes_off),
    .draining          (draining),
    .hold              (test_hold),
    .axi_arvalid       (ar_valid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .done_valid        (done_valid),
    .done_id           (done_id),
    .free_valid        (free_valid),
    .free_ctx          (free_ctx),
    .control_room      (control_room),
    .control_issue     (control_issue),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_ctx           (cmd_ctx),
    .cmd_address       (cmd_address),
    .cmd_length        (cmd_length),
    .cmd_base          (cmd_base),
    .cmd_size          (cmd_size),
    .cmd_done          (cmd_done),
    .ctl_valid         (command_valid),
    .ctl_lane          (command_lane),
    .ctl_start         (command_start),
    .ctl_ctx           (command_ctx),
    .ctl_base          (command_base),
    .ctl_size          (command_size),
    .context_live      (context_live),
    .any_running       (any_running),
    .reads_outstanding (reads_outstanding),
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
    .fstate_rdata      (fstate_rdata)
  );

  trf_parser u_parser (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .scan_en       (scan_en),
    .settled       (settled),
    .hold          (test_hold),
    .beat_valid    (control_valid),
    .beat_data     (control_data),
    .control_issue (control_issue),
    .control_room  (control_room),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_ctx       (cmd_ctx),
    .cmd_address   (cmd_address),
    .cmd_length    (cmd_length),
    .cmd_base      (cmd_base),
    .cmd_size      (cmd_size),
    .cmd_done      (cmd_done),
    .lanes_on      (lanes_on),
    .lanes_off     (lanes_off),
    .power_off     (power_off),
    .power_on      (power_on)
  );

  trf_distributor u_distributor (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .scan_en         (scan_en),
    .discard         (discard),
    .lanes_live      (lanes_live),
    .context_live    (context_live),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (r_ready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .done_valid      (done_valid),
    .done_id         (done_id),
    .control_valid   (control_valid),
    .control_data    (control_data),
    .busy            (distributor_busy),
    .cmd_valid       (command_valid),
    .cmd_lane        (command_lane),
    .cmd_start       (command_start),
    .cmd_ctx         (command_ctx),
    .cmd_base        (command_base),
    .cmd_size        (command_size),
    .lane_reset_n    (lane_reset_n),
    .test_start      (lane_test_start),
    .lane_credit     (lane_credit),
    .lane_free_valid (lane_free_valid),
    .lane_free_ctx   (lane_free_ctx),
    .lane_idle       (lane_idle),
    .lane_bist_done  (lane_bist_done),
    .lane_bist_fail  (lane_bist_fail),
    .lk_valid        (lk_valid),
    .lk_ctx          (lk_ctx),
    .lk_data         (lk_data),
    .ctl_valid       (ctl_valid),
    .ctl_start       (ctl_start),
    .ctl_ctx         (ctl_ctx),
    .ctl_base        (ctl_base),
    .ctl_size        (ctl_size),
    .lane_rst_n      (lane_rst_n),
    .bist_start      (lane_bist_start),
    .free_valid      (free_valid),
    .free_ctx        (free_ctx),
    .idle            (idle),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  trf_record_credits u_record_credits (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .crd_valid (crd_valid),
    .crd_ctx   (crd_ctx),
    .rec_valid (lane_rec_valid),
    .rec_ctx   (lane_rec_ctx),
    .crd_count (crd_count)
  );

  trf_power_seq u_power_seq (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .block_rst_n       (block_rst_n),
    .interval_done     (settled),
    .pwr_good          (pwr_good),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .power_off         (power_off),
    .power_on          (power_on),
    .reads_outstanding (reads_outstanding),
    .distributor_busy  (distributor_busy),
    .lane_idle         (idle),
    .pwr_off_req       (pwr_off_req),
    .isolation_enable  (isolation_enable),
    .lane_rst_n        (lane_reset_n),
    .lanes_on          (lanes_on),
    .lanes_off         (lanes_off),
    .lanes_live        (lanes_live),
    .draining          (draining)
  );

  // Hold the AXI handshakes low from the first cycle of rst_n
  assign axi_arvalid = ar_valid & block_rst_n;
  assign axi_rready = r_ready & block_rst_n;
  assign axi_arlen = 8'd1;

  // Clamp every lane output
  for (genvar lane = 0; lane < 4; lane++) begin : g_clamp
    logic north_enable;
    logic south_enable;

    trf_iso_enable u_north_enable (
      .clk      (clk),
      .rst_n    (block_rst_n),
      .enable_d (isolation_enable),
      .enable   (north_enable)
    );

    trf_iso_enable u_south_enable (
      .clk      (clk),
      .rst_n    (block_rst_n),
      .enable_d (isolation_enable),
      .enable   (south_enable)
    );

    trf_iso_and #(
      .WIDTH (133)
    ) u_north (
      .d      ({raw_rec_valid[lane], raw_rec_ctx[lane], raw_rec_data[lane]}),
      .enable (north_enable),
      .q      ({lane_rec_valid[lane], lane_rec_ctx[lane], lane_rec_data[lane]})
    );

    trf_iso_and #(
      .WIDTH (19)
    ) u_south (
      .d      ({raw_credit[lane], raw_free_valid[lane], raw_free_ctx[lane], raw_idle[lane], raw_bist_done[lane], raw_bist_fail[lane], raw_scan_out[lane]}),
      .enable (south_enable),
      .q      ({lane_credit[lane], lane_free_valid[lane], lane_free_ctx[lane], lane_idle[lane], lane_bist_done[lane], lane_bist_fail[lane], lane_scan_out[lane]})
    );
  end

  // Drive the north records straight from the clamps
  assign rec_valid = lane_rec_valid;
  assign rec_ctx = lane_rec_ctx;
  assign rec_data = lane_rec_data;

  // Read the scan chains only while shifting
  // The top's own chains are stitched after synthesis, so their bits are 0 here.
  assign scan_out = {4'd0, lane_scan_out & {16{scan_en}}};

  trf_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .lk_valid      (lk_valid[0]),
    .lk_ctx        (lk_ctx[0]),
    .lk_data       (lk_data[0]),
    .lk_free_valid (raw_free_valid[0]),
    .lk_credit     (raw_credit[0]),
    .lk_free_ctx   (raw_free_ctx[0]),
    .ctl_valid     (ctl_valid[0]),
    .ctl_start     (ctl_start[0]),
    .ctl_ctx       (ctl_ctx[0]),
    .ctl_base      (ctl_base[0]),
    .ctl_size      (ctl_size[0]),
    .idle          (raw_idle[0]),
    .bist_start    (lane_bist_start[0]),
    .bist_done     (raw_bist_done[0]),
    .bist_fail     (raw_bist_fail[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (raw_scan_out[0]),
    .rec_valid     (raw_rec_valid[0]),
    .rec_ctx       (raw_rec_ctx[0]),
    .rec_data      (raw_rec_data[0]),
    .crd_count     (crd_count[0])
  );

  trf_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .lk_valid      (lk_valid[1]),
    .lk_ctx        (lk_ctx[1]),
    .lk_data       (lk_data[1]),
    .lk_free_valid (raw_free_valid[1]),
    .lk_credit     (raw_credit[1]),
    .lk_free_ctx   (raw_free_ctx[1]),
    .ctl_valid     (ctl_valid[1]),
    .ctl_start     (ctl_start[1]),
    .ctl_ctx       (ctl_ctx[1]),
    .ctl_base      (ctl_base[1]),
    .ctl_size      (ctl_size[1]),
    .idle          (raw_idle[1]),
    .bist_start    (lane_bist_start[1]),
    .bist_done     (raw_bist_done[1]),
    .bist_fail     (raw_bist_fail[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (raw_scan_out[1]),
    .rec_valid     (raw_rec_valid[1]),
    .rec_ctx       (raw_rec_ctx[1]),
    .rec_data      (raw_rec_data[1]),
    .crd_count     (crd_count[1])
  );

  trf_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .lk_valid      (lk_valid[2]),
    .lk_ctx        (lk_ctx[2]),
    .lk_data       (lk_data[2]),
    .lk_free_valid (raw_free_valid[2]),
    .lk_credit     (raw_credit[2]),
    .lk_free_ctx   (raw_free_ctx[2]),
    .ctl_valid     (ctl_valid[2]),
    .ctl_start     (ctl_start[2]),
    .ctl_ctx       (ctl_ctx[2]),
    .ctl_base      (ctl_base[2]),
    .ctl_size      (ctl_size[2]),
    .idle          (raw_idle[2]),
    .bist_start    (lane_bist_start[2]),
    .bist_done     (raw_bist_done[2]),
    .bist_fail     (raw_bist_fail[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (raw_scan_out[2]),
    .rec_valid     (raw_rec_valid[2]),
    .rec_ctx       (raw_rec_ctx[2]),
    .rec_data      (raw_rec_data[2]),
    .crd_count     (crd_count[2])
  );

  trf_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .lk_valid      (lk_valid[3]),
    .lk_ctx        (lk_ctx[3]),
    .lk_data       (lk_data[3]),
    .lk_free_valid (raw_free_valid[3]),
    .lk_credit     (raw_credit[3]),
    .lk_free_ctx   (raw_free_ctx[3]),
    .ctl_valid     (ctl_valid[3]),
    .ctl_start     (ctl_start[3]),
    .ctl_ctx       (ctl_ctx[3]),
    .ctl_base      (ctl_base[3]),
    .ctl_size      (ctl_size[3]),
    .idle          (raw_idle[3]),
    .bist_start    (lane_bist_start[3]),
    .bist_done     (raw_bist_done[3]),
    .bist_fail     (raw_bist_fail[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (raw_scan_out[3]),
    .rec_valid     (raw_rec_valid[3]),
    .rec_ctx       (raw_rec_ctx[3]),
    .rec_data      (raw_rec_data[3]),
    .crd_count     (crd_count[3])
  );

endmodule
