// Test access port

module trf_tap (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        mbist_start,
  output logic [39:0] ctrl_base,
  output logic        test_mode,
  input  logic        status_done,
  input  logic [29:0] status_fail,
  input  logic        status_lanes_off,
  input  logic        status_refused
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hf;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hc;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'he;
  localparam logic [3:0] SHIFT_IR = 4'ha;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hb;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hd;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h2;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h3;
  localparam logic [3:0] IR_CTRL_BASE = 4'h4;
  localparam logic [3:0] IR_TEST_MODE = 4'h5;
  localparam logic [31:0] IDCODE = 32'h10a7_0001;

  logic        tap_rst_n;
  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [39:0] dr;
  logic [39:0] dr_capture;
  logic [39:0] dr_shifted;
  logic [5:0]  dr_msb;
  logic        done_sync;
  logic [29:0] fail_sync;
  logic        lanes_off_sync;
  logic        refused_sync;

  trf_reset_sync u_reset_sync (
    .clk         (tck),
    .rst_async_n (trst_n),
    .rst_n       (tap_rst_n)
  );

  // Bring the status into the tck domain
  trf_sync u_done_sync (
    .clk (tck),
    .d   (status_done),
    .q   (done_sync)
  );

  for (genvar i = 0; i < 30; i++) begin : g_fail_sync
    trf_sync u_sync (
      .clk (tck),
      .d   (status_fail[i]),
      .q   (fail_sync[i])
    );
  end

  trf_sync u_lanes_off_sync (
    .clk (tck),
    .d   (status_lanes_off),
    .q   (lanes_off_sync)
  );

  trf_sync u_refused_sync (
    .clk (tck),
    .d   (status_refused),
    .q   (refused_sync)
  );

  // Step the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Reset the controller at once from trst_n
  // trst_n clears the port whether tck runs or not. The synchronized release holds the controller
  // in Test-Logic-Reset for the first two rising edges after trst_n rises, so every flop that
  // trst_n clears still loads its reset value as trst_n lets go, and the release is no recovery
  // hazard.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else if (!tap_rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // Shift the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // Select the data register
  always_comb begin
    case (ir)
      IR_IDCODE: begin
        dr_msb = 6'd31;
        dr_capture = {8'h00, IDCODE};
      end
      IR_MBIST_CTRL: begin
        dr_msb = 6'd0;
        dr_capture = {39'd0, mbist_start};
      end
      IR_MBIST_STATUS: begin
        dr_msb = 6'd32;
        dr_capture = {7'd0, refused_sync, lanes_off_sync, fail_sync, done_sync};
      end
      IR_CTRL_BASE: begin
        dr_msb = 6'd39;
        dr_capture = ctrl_base;
      end
      IR_TEST_MODE: begin
        dr_msb = 6'd0;
        dr_capture = {39'd0, test_mode};
      end
      default: begin
        dr_msb = 6'd0;
        dr_capture = '0;
      end
    endcase
  end

  // Shift every register through one chain, entering at its top bit
  for (genvar k = 0; k < 39; k++) begin : g_shift
    assign dr_shifted[k] = (dr_msb == 6'(k)) ? tdi : dr[k+1];
  end

  assign dr_shifted[39] = tdi;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      dr <= dr_capture;
    else if (state == SHIFT_DR)
      dr <= dr_shifted;
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // Load the data registers, and clear them with trst_n and in Test-Logic-Reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
      ctrl_base <= '0;
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
      ctrl_base <= '0;
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_MBIST_CTRL)
        mbist_start <= dr[0];
      if (ir == IR_CTRL_BASE)
        ctrl_base <= dr;
      if (ir == IR_TEST_MODE)
        test_mode <= dr[0];
    end
  end

  // Drive tdo while shifting
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr[0];
    else
      tdo <= 1'b0;
  end

endmodule
