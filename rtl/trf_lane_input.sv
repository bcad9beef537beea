// Lane link input and context control

module trf_lane_input #(
  parameter int CONTEXTS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                hold,

  input  logic                lk_valid,
  input  logic [3:0]          lk_ctx,
  input  logic [127:0]        lk_data,

  input  logic                ctl_valid,
  input  logic                ctl_start,
  input  logic [3:0]          ctl_ctx,
  input  logic [5:0]          ctl_base,
  input  logic [5:0]          ctl_size,

  output logic                head_valid,
  output logic [3:0]          head_ctx,
  output logic [127:0]        head_data,
  output logic                crowded,
  input  logic                head_take,
  output logic                lk_credit,
  output logic                link_busy,

  output logic                start_valid,
  output logic                stop_valid,
  output logic [3:0]          ctl_id,
  output logic [5:0]          region_base,
  output logic [5:0]          region_size,
  output logic [CONTEXTS-1:0] running,
  output logic [CONTEXTS-1:0] epoch
);

  // L0 link register
  logic         link_valid;
  logic [3:0]   link_ctx;
  logic [127:0] link_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= lk_valid & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    link_ctx <= lk_ctx;
    link_data <= lk_data;
  end

  // Input FIFO, eight entries
  logic [2:0]   write_slot;
  logic [2:0]   read_slot;
  logic [3:0]   count;
  logic [3:0]   entry_ctx  [8];
  logic [127:0] entry_data [8];
  logic         pop;

  assign pop = head_take & head_valid;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clk;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (link_valid && write_slot == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [3:0]   ctx_q;
    logic [127:0] data_q;

    always_ff @(posedge entry_clk) begin
      ctx_q <= link_ctx;
      data_q <= link_data;
    end

    assign entry_ctx[e] = ctx_q;
    assign entry_data[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      write_slot <= write_slot + 3'(link_valid);
      read_slot <= read_slot + 3'(pop);
      count <= count + 4'(link_valid) - 4'(pop);
    end
  end

  assign head_valid = count != '0;

  // Half full or more
  assign crowded = count >= 4'd4;
  assign head_ctx = entry_ctx[read_slot];
  assign head_data = entry_data[read_slot];

  // Return a credit for each entry that leaves the FIFO and each flit that the hold drops
  // The distributor slice starts with one credit per entry and sends a flit only on a credit,
  // so the FIFO never overflows. A drop and a pop in one cycle leave a credit owed for later.
  logic       dropped;
  logic [2:0] owed;
  logic       give;
  logic       spend;

  assign spend = !pop && !dropped && owed != '0;
  assign give = pop | dropped | (owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      owed <= '0;
      lk_credit <= 1'b0;
    end else begin
      dropped <= lk_valid & hold;
      owed <= owed + 3'(pop & dropped) - 3'(spend);
      lk_credit <= give;
    end
  end

  assign link_busy = link_valid | head_valid;

  // Control register
  logic       request_valid;
  logic       request_start;
  logic [3:0] request_ctx;
  logic       request_known;
  logic       request_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ctl_valid & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    request_start <= ctl_start;
    request_ctx <= ctl_ctx;
    region_base <= ctl_base;
    region_size <= ctl_size;
  end

  // Register the run state of the requested context as it will be when the request is taken
  // Reading it behind the request register put a 16-way mux ahead of every start and stop.
  logic capture_known;
  logic capture_hit;

  assign capture_known = 32'(ctl_ctx) < CONTEXTS;
  assign capture_hit = request_ctx == ctl_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_running <= 1'b0;
    end else if (capture_known && capture_hit && start_valid) begin
      request_running <= 1'b1;
    end else if (capture_known && capture_hit && stop_valid) begin
      request_running <= 1'b0;
    end else begin
      request_running <= capture_known && running[ctl_ctx];
    end
  end

  // Ignore a start of a running context and a stop of a stopped one
  assign request_known = 32'(request_ctx) < CONTEXTS;
  assign start_valid = request_valid & request_start & request_known & ~request_running;
  assign stop_valid = request_valid & ~request_start & request_running;
  assign ctl_id = request_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
      epoch <= '0;
    end else if (start_valid) begin
      running[request_ctx] <= 1'b1;
      epoch[request_ctx] <= ~epoch[request_ctx];
    end else if (stop_valid) begin
      running[request_ctx] <= 1'b0;
    end
  end

endmodule
