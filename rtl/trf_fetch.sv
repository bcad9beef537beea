// Fetch engine

module trf_fetch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            block_rst_n,
  input  logic [39:0]     ctrl_base,
  input  logic            lanes_on,
  input  logic            lanes_off,
  input  logic            draining,
  input  logic            hold,
  output logic            axi_arvalid,
  input  logic            axi_arready,
  output logic [39:0]     axi_araddr,
  output logic [6:0]      axi_arid,
  input  logic            done_valid,
  input  logic [6:0]      done_id,
  input  logic [3:0]      free_valid,
  input  logic [3:0][3:0] free_ctx,
  input  logic            control_room,
  output logic            control_issue,
  input  logic            cmd_valid,
  input  logic [1:0]      cmd_op,
  input  logic [5:0]      cmd_ctx,
  input  logic [33:0]     cmd_address,
  input  logic [23:0]     cmd_length,
  input  logic [5:0]      cmd_base,
  input  logic [5:0]      cmd_size,
  output logic            cmd_done,
  output logic            ctl_valid,
  output logic [1:0]      ctl_lane,
  output logic            ctl_start,
  output logic [3:0]      ctl_ctx,
  output logic [5:0]      ctl_base,
  output logic [5:0]      ctl_size,
  output logic [63:0]     context_live,
  output logic            any_running,
  output logic            reads_outstanding,
  input  logic            desc_bist_en,
  input  logic            desc_bist_rd,
  input  logic            desc_bist_wr,
  input  logic [5:0]      desc_bist_addr,
  input  logic [255:0]    desc_bist_wdata,
  output logic [255:0]    desc_rdata,
  input  logic            fstate_bist_en,
  input  logic            fstate_bist_rd,
  input  logic            fstate_bist_wr,
  input  logic [5:0]      fstate_bist_addr,
  input  logic [255:0]    fstate_bist_wdata,
  output logic [255:0]    fstate_rdata
);

  localparam logic [1:0] CMD_DESC = 2'b01;
  localparam logic [1:0] CMD_START = 2'b10;
  localparam int CONTROL = 64;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    DECIDE,
    STOPPING,
    LOADING,
    STORING
  } command_t;

  // Command engine
  command_t     command;
  logic         found_running;
  logic         found_complete;
  logic [8:0]   found_credits;
  logic [8:0]   found_capacity;
  logic [33:0]  load_address;
  logic [23:0]  load_length;
  logic [5:0]   load_base;
  logic [5:0]   load_size;
  logic         is_start;
  logic         desc_write;
  logic         desc_read;
  logic [255:0] desc_wdata;
  logic         context_start;
  logic         start_taken;
  logic         context_stop;
  logic         grant_hold;
  logic         slot_reserved;

  // Context state
  logic [63:0]      running;
  logic [63:0]      has_length;
  logic [63:0]      live;
  logic [63:0][8:0] credits;
  logic [63:0][6:0] outstanding;
  logic [63:0][5:0] size;

  // Arbiter and issue pipeline
  logic         grant_slot;
  logic [64:0]  request;
  logic [64:0]  after_last;
  logic [64:0]  passed;
  logic [64:0]  masked;
  logic [64:0]  pick_masked;
  logic [64:0]  pick_all;
  logic [64:0]  pick;
  logic         ar_space;
  logic         grant;
  logic         grant_valid;
  logic [64:0]  grant_pick;
  logic [5:0]   grant_ctx;
  logic         fill_valid;
  logic [63:0]  fill_pick;
  logic [5:0]   fill_ctx;
  logic         fill_control;
  logic         fill_last;
  logic [63:0]  done_hit;
  logic [63:0]  return_hit;
  logic [63:0]  cmd_hit;
  logic         advance_valid;
  logic [5:0]   stage_ctx;
  logic [33:0]  stage_address;
  logic [23:0]  stage_length;
  logic         writeback;
  logic         state_read;
  logic         state_write;
  logic [5:0]   state_addr;
  logic [255:0] state_wdata;

  // Read address queue and control stream
  logic [1:0]        ar_valid;
  logic [1:0][40:0]  ar_entry;
  logic [40:0]       ar_push;
  logic              ar_pop;
  logic              ar_rest;
  logic [33:0]       control_base;
  logic [33:0]       control_address;
  logic [1:0]        control_outstanding;
  logic [3:0]        return_valid;
  logic [3:0][3:0]   return_ctx;

  // Descriptor memory
  // A descriptor keeps the DESC packet's own byte positions, with the unused bytes left 0.
  assign desc_wdata = {82'd0, cmd_size, 2'b00, cmd_base, 8'd0, cmd_length, 24'd0, cmd_address, 70'd0};

  trf_sram_sp64x256 u_desc_ram (
    .clk        (clk),
    .ce         (desc_write | desc_read),
    .we         (desc_write),
    .addr       (cmd_ctx),
    .wdata      (desc_wdata),
    .rdata      (desc_rdata),
    .bist_en    (desc_bist_en),
    .bist_rd    (desc_bist_rd),
    .bist_wr    (desc_bist_wr),
    .bist_addr  (desc_bist_addr),
    .bist_wdata (desc_bist_wdata)
  );

  // Fetch-state memory
  // Reads take the issue slots (grant_slot low) and writes the other slots, so the single port
  // serves one read request every two cycles with its read and its write.
  assign state_read = grant_valid & ~grant_pick[CONTROL];
  assign state_write = writeback | context_start;
  assign state_addr = writeback ? stage_ctx : (context_start ? cmd_ctx : grant_ctx);

  always_comb begin
    state_wdata = '0;
    if (writeback)
      state_wdata[57:0] = {stage_length - 1'b1, stage_address + 1'b1};
    else
      state_wdata[57:0] = {load_length, load_address};
  end

  trf_sram_sp64x256 u_state_ram (
    .clk        (clk),
    .ce         (state_read | state_write),
    .we         (state_write),
    .addr       (state_addr),
    .wdata      (state_wdata),
    .rdata      (fstate_rdata),
    .bist_en    (fstate_bist_en),
    .bist_rd    (fstate_bist_rd),
    .bist_wr    (fstate_bist_wr),
    .bist_addr  (fstate_bist_addr),
    .bist_wdata (fstate_bist_wdata)
  );

  // Run the parser's commands
  assign found_credits = credits[cmd_ctx];
  assign found_capacity = {size[cmd_ctx] == 6'd0, size[cmd_ctx], 2'b00};

  // Act in the right slot
  // STOP acts in an issue slot, so no grant made before it can be issued after it.
  // START writes the fetch state in a write slot that no writeback takes.
  assign is_start = cmd_op == CMD_START;
  assign desc_write = (command == IDLE) & cmd_valid & ~hold & (cmd_op == CMD_DESC);
  assign desc_read = (command == DECIDE) & is_start & ~found_running & found_complete;
  assign context_stop = (command == STOPPING) & ~grant_slot;
  assign context_start = (command == STORING) & grant_slot & ~writeback;
  assign cmd_done = desc_write | context_stop | context_start | ((command == DECIDE) & (is_start ? found_running : ~found_running));

  // Drop a START that completes while the lanes are not on
  // Only a loss of pwr_good while the lanes are on leaves a START in progress then, and the lane
  // it would reach is held in reset, so neither side may count the context as started.
  assign start_taken = context_start & lanes_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= IDLE;
      found_running <= 1'b0;
      found_complete <= 1'b0;
    end else begin
      case (command)
        IDLE: begin
          if (cmd_valid && !hold && cmd_op != CMD_DESC)
            command <= LOOKUP;
        end
        LOOKUP: begin
          command <= DECIDE;
          found_running <= running[cmd_ctx];
          found_complete <= outstanding[cmd_ctx] == 7'd0 && (!live[cmd_ctx] || found_credits == found_capacity);
        end
        DECIDE: begin
          if (cmd_done)
            command <= IDLE;
          else if (!is_start)
            command <= STOPPING;
          else if (found_complete)
            command <= LOADING;
          else
            command <= LOOKUP;
        end
        STOPPING: begin
          if (context_stop)
            command <= IDLE;
        end
        LOADING: command <= STORING;
        STORING: begin
          if (context_start)
            command <= IDLE;
        end
        default: command <= IDLE;
      endcase
    end
  end

  // Free a write slot for START
  // A grant is held back only when the write slot is taken, and only once, since the slot
  // four cycles after a held grant is always free.
  assign grant_hold = (command == STORING) & writeback & ~slot_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n || command != STORING)
      slot_reserved <= 1'b0;
    else if (grant_hold)
      slot_reserved <= 1'b1;
  end

  // Take the descriptor read at START
  always_ff @(posedge clk) begin
    if (command == LOADING) begin
      load_address <= desc_rdata[103:70];
      load_length <= desc_rdata[151:128];
      load_base <= desc_rdata[165:160];
      load_size <= desc_rdata[173:168];
    end
  end

  // Send START and STOP to the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_start <= 1'b0;
      ctl_lane <= '0;
      ctl_ctx <= '0;
      ctl_base <= '0;
      ctl_size <= '0;
    end else begin
      ctl_valid <= start_taken | context_stop;
      ctl_start <= context_start;
      ctl_lane <= cmd_ctx[5:4];
      ctl_ctx <= cmd_ctx[3:0];
      ctl_base <= load_base;
      ctl_size <= load_size;
    end
  end

  // Register the word credits from the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_ctx <= '0;
    end else begin
      return_valid <= free_valid;
      return_ctx <= free_ctx;
    end
  end

  // Decode the events for the contexts
  assign done_hit = (done_valid & ~done_id[6]) ? 64'd1 << done_id[5:0] : 64'd0;
  assign cmd_hit = 64'd1 << cmd_ctx;
  assign fill_last = fill_valid & (fstate_rdata[57:34] == 24'd1);

  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    assign return_hit[16*lane+15:16*lane] = return_valid[lane] ? 16'd1 << return_ctx[lane] : 16'd0;
  end

  // Keep the state of every lane context
  for (genvar ctx = 0; ctx < 64; ctx++) begin : g_context
    logic issue_hit;
    logic start_hit;
    logic stop_hit;

    assign issue_hit = grant_pick[ctx];
    assign start_hit = start_taken & cmd_hit[ctx];
    assign stop_hit = context_stop & cmd_hit[ctx];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running[ctx] <= 1'b0;
        live[ctx] <= 1'b0;
        has_length[ctx] <= 1'b0;
      end else if (lanes_off) begin
        running[ctx] <= 1'b0;
        live[ctx] <= 1'b0;
        has_length[ctx] <= 1'b0;
      end else if (start_hit) begin
        running[ctx] <= 1'b1;
        live[ctx] <= 1'b1;
        has_length[ctx] <= load_length != 24'd0;
      end else begin
        if (stop_hit)
          running[ctx] <= 1'b0;
        if (fill_last && fill_pick[ctx])
          has_length[ctx] <= 1'b0;
      end
    end

    // Count word credits and reads in flight
    // Credits and size have no reset, since neither is used before the context's first START.
    always_ff @(posedge clk) begin
      if (start_hit) begin
        size[ctx] <= load_size;
        credits[ctx] <= {load_size == 6'd0, load_size, 2'b00};
      end else begin
        credits[ctx] <= credits[ctx] + {8'd0, return_hit[ctx]} - {6'd0, issue_hit, 2'b00};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding[ctx] <= '0;
      else if (issue_hit && !done_hit[ctx])
        outstanding[ctx] <= outstanding[ctx] + 1'b1;
      else if (done_hit[ctx] && !issue_hit)
        outstanding[ctx] <= outstanding[ctx] - 1'b1;
    end

    // Ask for a read when four words are free
    // The context read in the previous slot is left out, because its fetch-state write lands after
    // the read of this slot.
    assign request[ctx] = lanes_on & ~hold & running[ctx] & has_length[ctx] & (|credits[ctx][8:2]) & ~fill_pick[ctx];
  end

  assign request[CONTROL] = control_room & ~draining & ~hold;

  // Pick the next requester round robin
  assign masked = request & after_last;

  always_comb begin
    logic seen_masked;
    logic seen_all;
    seen_masked = 1'b0;
    seen_all = 1'b0;
    for (int k = 0; k <= CONTROL; k++) begin
      pick_masked[k] = masked[k] & ~seen_masked;
      pick_all[k] = request[k] & ~seen_all;
      seen_masked = seen_masked | masked[k];
      seen_all = seen_all | request[k];
    end
  end

  assign pick = |masked ? pick_masked : pick_all;

  // Grant in every other cycle, while the address queue has room
  assign ar_space = ~ar_valid[1] & ~(ar_valid[0] & fill_valid);
  assign grant = grant_slot & ar_space & ~grant_hold & (|request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_slot <= 1'b0;
      grant_valid <= 1'b0;
      grant_pick <= '0;
    end else begin
      grant_slot <= ~grant_slot;
      grant_valid <= grant;
      grant_pick <= grant ? pick : 65'd0;
    end
  end

  always_comb begin
    grant_ctx = '0;
    for (int k = 0; k < CONTROL; k++) begin
      if (grant_pick[k])
        grant_ctx = grant_ctx | 6'(k);
    end
  end

  // Move the round-robin start past the granted requester
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k <= CONTROL; k++) begin
      passed[k] = seen;
      seen = seen | grant_pick[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      after_last <= '0;
    else if (grant_valid)
      after_last <= passed;
  end

  // Follow each read through the fetch-state memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_pick <= '0;
      fill_ctx <= '0;
      fill_control <= 1'b0;
      advance_valid <= 1'b0;
      writeback <= 1'b0;
    end else begin
      fill_valid <= grant_valid;
      fill_pick <= grant_pick[63:0];
      fill_ctx <= grant_ctx;
      fill_control <= grant_pick[CONTROL];
      advance_valid <= fill_valid & ~fill_control;
      writeback <= advance_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && !fill_control) begin
      stage_ctx <= fill_ctx;
      stage_address <= fstate_rdata[33:0];
      stage_length <= fstate_rdata[57:34];
    end
  end

  // Count the control reads
  assign control_issue = grant_pick[CONTROL];

  // Take the control-stream base only while rst_n holds the block
  // The reset after a memory test restarts the stream from this copy, because the test access
  // port may have cleared or rewritten CTRL_BASE since rst_n was released.
  always_ff @(posedge clk) begin
    if (!block_rst_n)
      control_base <= ctrl_base[39:6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_address <= control_base;
      control_outstanding <= '0;
    end else begin
      if (fill_valid && fill_control)
        control_address <= control_address + 1'b1;
      control_outstanding <= control_outstanding + {1'b0, control_issue} - {1'b0, done_valid & done_id[6]};
    end
  end

  // Queue the read addresses
  assign ar_push = fill_control ? {7'h40, control_address} : {1'b0, fill_ctx, fstate_rdata[33:0]};
  assign ar_pop = axi_arvalid & axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= '0;
    end else if (ar_pop || !ar_valid[0]) begin
      ar_valid[0] <= ar_valid[1] | fill_valid;
      ar_valid[1] <= ar_valid[1] & fill_valid;
    end else if (fill_valid) begin
      ar_valid[1] <= 1'b1;
    end
  end

  // Load an entry only from a filled read, so that axi_araddr never shows an unwritten fetch-state word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_entry <= '0;
    end else if (ar_pop || !ar_valid[0]) begin
      if (ar_valid[1] || fill_valid)
        ar_entry[0] <= ar_valid[1] ? ar_entry[1] : ar_push;
      if (fill_valid)
        ar_entry[1] <= ar_push;
    end else if (fill_valid) begin
      ar_entry[1] <= ar_push;
    end
  end

  // Rest for a cycle after every accepted read
  // A queued read that follows straight on would make two reads in two cycles, above the
  // port's limit of one read in two.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ar_rest <= 1'b0;
    else
      ar_rest <= ar_pop;
  end

  assign axi_arvalid = ar_valid[0] & ~ar_rest;
  assign axi_arid = ar_entry[0][40:34];
  assign axi_araddr = {ar_entry[0][33:0], 6'd0};

  // Report to the sequencer and the memory test
  assign context_live = live;
  assign any_running = |running;
  assign reads_outstanding = grant_valid | (control_outstanding != 2'd0) | (|outstanding);

endmodule
