// Control-stream parser

module trf_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         settled,
  input  logic         hold,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         control_issue,
  output logic         control_room,
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [5:0]   cmd_ctx,
  output logic [33:0]  cmd_address,
  output logic [23:0]  cmd_length,
  output logic [5:0]   cmd_base,
  output logic [5:0]   cmd_size,
  input  logic         cmd_done,
  input  logic         lanes_on,
  input  logic         lanes_off,
  output logic         power_off,
  output logic         power_on
);

  localparam logic [7:0] OP_DESC = 8'h01;
  localparam logic [7:0] OP_START = 8'h02;
  localparam logic [7:0] OP_STOP = 8'h03;
  localparam logic [7:0] OP_POWER_OFF = 8'h04;
  localparam logic [7:0] OP_POWER_ON = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_END = 8'h07;

  typedef struct packed {
    logic [7:0]  opcode;
    logic [5:0]  ctx;
    logic [39:0] value;
    logic [23:0] length;
    logic [5:0]  base;
    logic [5:0]  size;
  } packet_t;

  typedef enum logic [2:0] {
    IDLE,
    COMMAND,
    POWER,
    PAUSE,
    FINISHED
  } state_t;

  state_t           state;
  logic             started;
  packet_t [3:0]    entry;
  packet_t          arriving;
  packet_t          head;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;
  logic [2:0]       reserved;
  logic             store;
  logic             dispatch;
  logic             skip;
  logic             pop;
  logic             power_target_off;
  logic [31:0]      pause;

  // Start once the post-reset interval is over and the lanes are first released
  always_ff @(posedge clk) begin
    if (!rst_n)
      started <= 1'b0;
    else if (settled && lanes_on)
      started <= 1'b1;
  end

  // Keep the packet fields that any opcode uses
  assign arriving.opcode = beat_data[7:0];
  assign arriving.ctx = beat_data[13:8];
  assign arriving.value = beat_data[103:64];
  assign arriving.length = beat_data[151:128];
  assign arriving.base = beat_data[165:160];
  assign arriving.size = beat_data[173:168];

  // Buffer beats, one clock gate per entry
  // After END the stream is finished, so the beats of reads still in flight are dropped here.
  assign store = beat_valid & (state != FINISHED);

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic    slot_clk;
    packet_t packet;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_ptr == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      packet <= arriving;
    end

    assign entry[slot] = packet;
  end

  assign head = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (store)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count + {2'b00, store} - {2'b00, pop};
    end
  end

  // Reserve room for both beats of every control read
  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= '0;
    else
      reserved <= reserved + (control_issue ? 3'd2 : 3'd0) - {2'b00, pop};
  end

  assign control_room = started & (state != FINISHED) & (reserved <= 3'd2);

  // Decide whether the packet at the head needs any work
  assign dispatch = state == IDLE && count != 3'd0 && started && !hold;

  always_comb begin
    case (head.opcode)
      OP_DESC, OP_WAIT, OP_END: skip = 1'b0;
      OP_START, OP_STOP, OP_POWER_OFF: skip = ~lanes_on;
      OP_POWER_ON: skip = ~lanes_off;
      default: skip = 1'b1;
    endcase
  end

  // Retire the packet when its work is done
  always_comb begin
    case (state)
      IDLE: pop = dispatch & skip;
      COMMAND: pop = cmd_done;
      POWER: pop = power_target_off ? lanes_off : lanes_on;
      PAUSE: pop = pause == '0;
      default: pop = 1'b0;
    endcase
  end

  // Execute one packet at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_valid <= 1'b0;
      cmd_op <= '0;
      cmd_ctx <= '0;
      cmd_address <= '0;
      cmd_length <= '0;
      cmd_base <= '0;
      cmd_size <= '0;
      power_off <= 1'b0;
      power_on <= 1'b0;
      power_target_off <= 1'b0;
      pause <= '0;
    end else begin
      power_off <= 1'b0;
      power_on <= 1'b0;
      case (state)
        IDLE: begin
          if (dispatch && !skip) begin
            case (head.opcode)
              OP_POWER_OFF: begin
                state <= POWER;
                power_off <= 1'b1;
                power_target_off <= 1'b1;
              end
              OP_POWER_ON: begin
                state <= POWER;
                power_on <= 1'b1;
                power_target_off <= 1'b0;
              end
              OP_WAIT: begin
                state <= PAUSE;
                pause <= head.value[31:0];
              end
              OP_END: state <= FINISHED;
              default: begin
                state <= COMMAND;
                cmd_valid <= 1'b1;
                cmd_op <= head.opcode[1:0];
                cmd_ctx <= head.ctx;
                cmd_address <= head.value[39:6];
                cmd_length <= head.length;
                cmd_base <= head.base;
                cmd_size <= head.size;
              end
            endcase
          end
        end
        COMMAND: begin
          if (cmd_done) begin
            state <= IDLE;
            cmd_valid <= 1'b0;
          end
        end
        POWER: begin
          if (pop)
            state <= IDLE;
        end
        PAUSE: begin
          if (pop)
            state <= IDLE;
          else
            pause <= pause - 1'b1;
        end
        default: state <= FINISHED;
      endcase
    end
  end

endmodule
