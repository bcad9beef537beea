// Lane output queue and record scheduler

module trf_lane_outq (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ctx_start,
  input  logic                  ctx_stop,
  input  logic [3:0]            ctx_id,
  input  logic [15:0]           ctx_epoch,

  input  logic                  ren_valid,
  input  logic [3:0]            ren_ctx,
  input  logic                  ren_epoch,
  input  logic [15:0]           ren_seq,
  input  logic [1:0]            ren_class,
  input  logic [47:0]           ren_pc,
  input  logic [47:0]           ren_addr,
  input  logic                  ren_src0_found,
  input  logic [15:0]           ren_src0_seq,
  input  logic                  ren_src1_found,
  input  logic [15:0]           ren_src1_seq,
  input  logic                  rename_empty,

  input  logic [47:0]           crd_count,
  output logic                  rec_valid,
  output logic [3:0]            rec_ctx,
  output logic [127:0]          rec_data,
  output logic                  sent_valid,
  output logic [3:0]            sent_ctx,
  output logic                  sent_epoch,
  output logic                  back_empty,

  input  logic [1:0]            bist_en,
  input  logic [1:0]            bist_rd,
  input  logic [1:0]            bist_wr,
  input  logic [1:0][6:0]       bist_addr,
  input  logic [1:0][63:0]      bist_wdata,
  output logic [1:0][63:0]      bist_rdata
);

  // Decode starts and stops
  // Records reach L7 and the queue only while their context runs in the current epoch, and every
  // start or stop empties the queue, so a start or stop is the only event that can retire them.
  logic [15:0] control_hit;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      control_hit[c] = (ctx_start || ctx_stop) && ctx_id == 4'(c);
    end
  end

  // Per-context queue and credit state
  logic [15:0][3:0] queue_count;
  logic [15:0][2:0] queue_head;
  logic [15:0][2:0] queue_tail;
  logic [15:0][2:0] pending;
  logic [15:0]      queue_empty;
  logic [15:0]      credit_ok;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      queue_empty[c] = queue_count[c] == '0;
    end
  end

  // Subtract through a prefix carry tree
  // The default adder mapping ripples, and the carry chain alone takes most of L7 at the slow corner.
  function automatic logic [15:0] subtract(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [15:0] propagate;
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    logic [15:0] next_generate;
    logic [15:0] next_propagate;
    propagate = minuend ^ ~subtrahend;
    group_generate = minuend & ~subtrahend;
    group_generate[0] = group_generate[0] || propagate[0];
    group_propagate = propagate;
    for (int span = 1; span < 16; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = span; i < 16; i++) begin
        next_generate[i] = group_generate[i] || (group_propagate[i] && group_generate[i - span]);
        next_propagate[i] = group_propagate[i] && group_propagate[i - span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    subtract = propagate ^ {group_generate[14:0], 1'b1};
  endfunction

  // Annotate with producer distances
  logic [15:0]  distance0;
  logic [15:0]  distance1;
  logic         give0;
  logic         give1;
  logic [127:0] record;

  assign distance0 = subtract(ren_seq, ren_src0_seq);
  assign distance1 = subtract(ren_seq, ren_src1_seq);
  assign give0 = ren_src0_found && !distance0[15] && ren_seq != ren_src0_seq;
  assign give1 = ren_src1_found && !distance1[15] && ren_seq != ren_src1_seq;
  assign record = {give1 ? distance1[14:0] : 15'd0, give0 ? distance0[14:0] : 15'd0, ren_class, ren_addr, ren_pc};

  // Pick round robin
  // The prefix OR that finds the winner also marks the contexts after it for the next pick.
  logic [15:0] eligible;
  logic [15:0] priority_mask;
  logic [31:0] request;
  logic [31:0] seen;
  logic [31:0] first;
  logic [15:0] grant;
  logic        pick_valid;
  logic [3:0]  pick_ctx;
  logic [2:0]  pick_head;
  logic        pick_epoch;

  assign eligible = ~queue_empty & credit_ok & ~control_hit;
  assign request = {eligible, eligible & priority_mask};

  // Find the first request
  always_comb begin
    seen = request;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
  end

  assign first = request & ~(seen << 1);
  assign grant = first[15:0] | first[31:16];
  assign pick_valid = |eligible;

  always_comb begin
    pick_ctx = '0;
    pick_head = '0;
    pick_epoch = 1'b0;
    for (int c = 0; c < 16; c++) begin
      pick_ctx = pick_ctx | ({4{grant[c]}} & 4'(c));
      pick_head = pick_head | ({3{grant[c]}} & queue_head[c]);
      pick_epoch = pick_epoch | (grant[c] && ctx_epoch[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (pick_valid) begin
      priority_mask <= seen[15] ? {seen[14:0], 1'b0} : {seen[30:16], 1'b0};
    end
  end

  // L8 data stage, a queue read or a held record
  logic         data_valid;
  logic         data_held;
  logic [3:0]   data_ctx;
  logic         data_epoch;
  logic [127:0] data_record;
  logic         data_live;

  assign data_live = data_valid && !control_hit[data_ctx];

  // Pass an empty queue
  // A record that finds the data stage busy is held there instead when no read claims it. The queue
  // path is two cycles longer, and holding lets one idle cycle bring a context back to the short path.
  logic ren_live;
  logic send_ready;
  logic bypass;
  logic cut_through;
  logic queue_write;

  assign ren_live = ren_valid && !control_hit[ren_ctx];
  assign send_ready = ren_live && queue_empty[ren_ctx] && credit_ok[ren_ctx];
  assign bypass = send_ready && !data_valid;
  assign cut_through = send_ready && data_valid && !pick_valid;
  assign queue_write = ren_live && !bypass && !cut_through;

  // Queue macros, low and high record halves
  logic [63:0] queue_data [2];

  for (genvar h = 0; h < 2; h++) begin : g_queue
    trf_sram_rf128x64 u_queue (
      .clk        (clk),
      .re         (pick_valid),
      .raddr      ({pick_ctx, pick_head}),
      .rdata      (queue_data[h]),
      .we         (queue_write),
      .waddr      ({ren_ctx, queue_tail[ren_ctx]}),
      .wdata      (record[64*h +: 64]),
      .wmask      ('1),
      .bist_en    (bist_en[h]),
      .bist_rd    (bist_rd[h]),
      .bist_wr    (bist_wr[h]),
      .bist_addr  (bist_addr[h]),
      .bist_wdata (bist_wdata[h])
    );

    assign bist_rdata[h] = queue_data[h];
  end

  // Output register and its history
  logic       token9;
  logic       rec_epoch;
  logic       token1;
  logic [3:0] ctx1;
  logic       token2;
  logic [3:0] ctx2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      token9 <= 1'b0;
      rec_valid <= 1'b0;
      token1 <= 1'b0;
      token2 <= 1'b0;
    end else begin
      data_valid <= pick_valid || cut_through;
      token9 <= data_valid || bypass;
      rec_valid <= data_live || bypass;
      token1 <= token9;
      token2 <= token1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      data_held <= 1'b0;
      data_ctx <= pick_ctx;
      data_epoch <= pick_epoch;
    end else if (cut_through) begin
      data_held <= 1'b1;
      data_ctx <= ren_ctx;
      data_epoch <= ren_epoch;
      data_record <= record;
    end

    // Clear the north register at reset, since it passes the open clamps while rec_valid is 0
    if (!rst_n) begin
      rec_ctx <= '0;
      rec_epoch <= 1'b0;
      rec_data <= '0;
    end else if (data_valid) begin
      rec_ctx <= data_ctx;
      rec_epoch <= data_epoch;
      rec_data <= data_held ? data_record : {queue_data[1], queue_data[0]};
    end else if (bypass) begin
      rec_ctx <= ren_ctx;
      rec_epoch <= ren_epoch;
      rec_data <= record;
    end

    ctx1 <= rec_ctx;
    ctx2 <= ctx1;
  end

  // Report the record on rec_* in its own cycle, which keeps the budget loop of the decoder short
  assign sent_valid = rec_valid;
  assign sent_ctx = rec_ctx;
  assign sent_epoch = rec_epoch;

  // Decode the per-context events
  // A record leaves pending two cycles after it left rec_*, the first cycle in which the
  // crd_count sampled here includes it. A discarded record retires the same way.
  logic [15:0] write_hit;
  logic [15:0] send_hit;
  logic [15:0] retire_hit;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      write_hit[c] = queue_write && ren_ctx == 4'(c);
      send_hit[c] = grant[c] || ((bypass || cut_through) && ren_ctx == 4'(c));
      retire_hit[c] = token2 && ctx2 == 4'(c);
    end
  end

  // Update queue pointers
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (!rst_n || control_hit[c]) begin
        queue_count[c] <= '0;
        queue_head[c] <= '0;
        queue_tail[c] <= '0;
      end else begin
        if (write_hit[c] && !grant[c]) begin
          queue_count[c] <= queue_count[c] + 4'd1;
        end else if (grant[c] && !write_hit[c]) begin
          queue_count[c] <= queue_count[c] - 4'd1;
        end
        if (grant[c]) begin
          queue_head[c] <= queue_head[c] + 3'd1;
        end
        if (write_hit[c]) begin
          queue_tail[c] <= queue_tail[c] + 3'd1;
        end
      end
    end
  end

  // Check credits against pending records
  // The comparison is registered in place of crd_count itself. The count is then one cycle old
  // when used, exactly as from an input register, and the scheduler starts from a flop. All three
  // outcomes are compared before the late send and retire decisions select one.
  logic [15:0] credit_if_send;
  logic [15:0] credit_if_retire;
  logic [15:0] credit_if_hold;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      credit_if_send[c] = {1'b0, crd_count[3*c +: 3]} > {1'b0, pending[c]} + 4'd1;
      credit_if_retire[c] = {1'b0, crd_count[3*c +: 3]} + 4'd1 > {1'b0, pending[c]};
      credit_if_hold[c] = crd_count[3*c +: 3] > pending[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (!rst_n) begin
        pending[c] <= '0;
        credit_ok[c] <= 1'b0;
      end else if (send_hit[c] && !retire_hit[c]) begin
        pending[c] <= pending[c] + 3'd1;
        credit_ok[c] <= credit_if_send[c];
      end else if (retire_hit[c] && !send_hit[c]) begin
        pending[c] <= pending[c] - 3'd1;
        credit_ok[c] <= credit_if_retire[c];
      end else begin
        credit_ok[c] <= credit_if_hold[c];
      end
    end
  end

  assign back_empty = rename_empty && &queue_empty && !data_valid && !rec_valid;

endmodule
