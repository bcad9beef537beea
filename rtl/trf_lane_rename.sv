// Lane rename stage

module trf_lane_rename (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  dec_valid,
  input  logic [3:0]            dec_ctx,
  input  logic                  dec_epoch,
  input  logic [15:0]           dec_seq,
  input  logic [1:0]            dec_class,
  input  logic [47:0]           dec_pc,
  input  logic [47:0]           dec_addr,
  input  logic                  dec_dst_valid,
  input  logic [5:0]            dec_dst,
  input  logic                  dec_src0_valid,
  input  logic [5:0]            dec_src0,
  input  logic                  dec_src1_valid,
  input  logic [5:0]            dec_src1,

  input  logic                  ctx_start,
  input  logic                  ctx_stop,
  input  logic [3:0]            ctx_id,
  output logic [15:0]           ctx_epoch,

  output logic                  ren_valid,
  output logic [3:0]            ren_ctx,
  output logic                  ren_epoch,
  output logic [15:0]           ren_seq,
  output logic [1:0]            ren_class,
  output logic [47:0]           ren_pc,
  output logic [47:0]           ren_addr,
  output logic                  ren_src0_found,
  output logic [15:0]           ren_src0_seq,
  output logic                  ren_src1_found,
  output logic [15:0]           ren_src1_seq,
  output logic                  rename_empty,

  input  logic [3:0]            bist_en,
  input  logic [3:0]            bist_rd,
  input  logic [3:0]            bist_wr,
  input  logic [3:0][6:0]       bist_addr,
  input  logic [3:0][63:0]      bist_wdata,
  output logic [3:0][63:0]      bist_rdata
);

  logic       src_valid [2];
  logic [5:0] src       [2];

  assign src_valid[0] = dec_src0_valid;
  assign src_valid[1] = dec_src1_valid;
  assign src[0] = dec_src0;
  assign src[1] = dec_src1;

  // Context run state and epoch
  logic [15:0] ctx_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_running <= '0;
      ctx_epoch <= '0;
    end else if (ctx_start) begin
      ctx_running[ctx_id] <= 1'b1;
      ctx_epoch[ctx_id] <= !ctx_epoch[ctx_id];
    end else if (ctx_stop) begin
      ctx_running[ctx_id] <= 1'b0;
    end
  end

  // L6 registers
  logic        valid6;
  logic [3:0]  ctx6;
  logic        epoch6;
  logic [15:0] seq6;
  logic [1:0]  class6;
  logic [47:0] pc6;
  logic [47:0] addr6;
  logic        dst_valid6;
  logic [5:0]  dst6;
  logic        found6         [2];
  logic        override6      [2];
  logic [15:0] override_seq6  [2];
  logic [1:0]  field6         [2];
  logic        high6          [2];

  logic live5;
  logic new_half;
  logic live6;
  logic commit;

  // Drop stale records
  assign live5 = dec_valid && ctx_running[dec_ctx] && ctx_epoch[dec_ctx] == dec_epoch && !((ctx_start || ctx_stop) && ctx_id == dec_ctx);

  // Only a start or stop can change the run state and epoch checked at L5
  assign live6 = valid6 && !((ctx_start || ctx_stop) && ctx_id == ctx6);
  assign commit = live6 && dst_valid6;

  // Retire the entries of the half being entered
  assign new_half = live5 && dec_seq[14:0] == '0;

  // Valid and half flags
  logic [15:0][63:0] flag_valid;

  for (genvar c = 0; c < 16; c++) begin : g_flags
    logic        bank_clk;
    logic        start_here;
    logic        commit_here;
    logic        invalidate_here;
    logic [63:0] valid_bits;
    logic [63:0] half_bits;

    assign start_here = ctx_start && ctx_id == c;
    assign commit_here = commit && ctx6 == c;
    assign invalidate_here = new_half && dec_ctx == c;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || start_here || commit_here || invalidate_here),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int r = 0; r < 64; r++) begin
        if (!rst_n) begin
          valid_bits[r] <= 1'b0;
          half_bits[r] <= 1'b0;
        end else if (start_here) begin
          valid_bits[r] <= 1'b0;
        end else if (commit_here && dst6 == 6'(r)) begin
          valid_bits[r] <= 1'b1;
          half_bits[r] <= seq6[15];
        end else if (invalidate_here && half_bits[r] == dec_seq[15]) begin
          valid_bits[r] <= 1'b0;
        end
      end
    end

    assign flag_valid[c] = valid_bits;
  end

  // Macros and write buffers, index 2 x pair + high half
  logic        read_enable  [4];
  logic [6:0]  read_word    [4];
  logic [63:0] read_data    [4];
  logic        overlay_hit  [4];
  logic [15:0] overlay_seq  [4];
  logic        insert_valid [4];
  logic        write_enable [4];
  logic [6:0]  write_word   [4];
  logic [63:0] write_data   [4];
  logic [63:0] write_mask   [4];

  for (genvar b = 0; b < 4; b++) begin : g_macro
    localparam int PAIR = b / 2;
    localparam int HIGH = b % 2;

    assign read_enable[b] = dec_valid && src_valid[PAIR] && src[PAIR][5] == 1'(HIGH);
    assign read_word[b] = {dec_ctx, src[PAIR][4:2]};
    assign insert_valid[b] = commit && dst6[5] == 1'(HIGH);

    trf_lane_rename_buffer u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .read_enable  (read_enable[b]),
      .read_word    (read_word[b]),
      .read_field   (src[PAIR][1:0]),
      .overlay_hit  (overlay_hit[b]),
      .overlay_seq  (overlay_seq[b]),
      .insert_valid (insert_valid[b]),
      .insert_word  ({ctx6, dst6[4:2]}),
      .insert_field (dst6[1:0]),
      .insert_seq   (seq6),
      .write_enable (write_enable[b]),
      .write_word   (write_word[b]),
      .write_data   (write_data[b]),
      .write_mask   (write_mask[b])
    );

    trf_sram_rf128x64 u_map (
      .clk        (clk),
      .re         (read_enable[b]),
      .raddr      (read_word[b]),
      .rdata      (read_data[b]),
      .we         (write_enable[b]),
      .waddr      (write_word[b]),
      .wdata      (write_data[b]),
      .wmask      (write_mask[b]),
      .bist_en    (bist_en[b]),
      .bist_rd    (bist_rd[b]),
      .bist_wr    (bist_wr[b]),
      .bist_addr  (bist_addr[b]),
      .bist_wdata (bist_wdata[b])
    );

    assign bist_rdata[b] = read_data[b];
  end

  // L5 source lookup
  // The record that opens a half sees the entries it retires as still valid. That is harmless,
  // because their distance from it is 0 or at least 32,769, so no masking is needed here.
  logic        bypass       [2];
  logic        found5       [2];
  logic        override5    [2];
  logic [15:0] override_seq5 [2];

  logic [63:0] valid_row;

  assign valid_row = flag_valid[dec_ctx];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      bypass[s] = commit && ctx6 == dec_ctx && dst6 == src[s];
      found5[s] = src_valid[s] && (bypass[s] || valid_row[src[s]]);
      override5[s] = bypass[s] || overlay_hit[2*s + src[s][5]];
      override_seq5[s] = bypass[s] ? seq6 : overlay_seq[2*s + src[s][5]];
    end
  end

  // L5 to L6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= live5;
    end
  end

  always_ff @(posedge clk) begin
    if (live5) begin
      ctx6 <= dec_ctx;
      epoch6 <= dec_epoch;
      seq6 <= dec_seq;
      class6 <= dec_class;
      pc6 <= dec_pc;
      addr6 <= dec_addr;
      dst_valid6 <= dec_dst_valid;
      dst6 <= dec_dst;
      for (int s = 0; s < 2; s++) begin
        found6[s] <= found5[s];
        override6[s] <= override5[s];
        override_seq6[s] <= override_seq5[s];
        field6[s] <= src[s][1:0];
        high6[s] <= src[s][5];
      end
    end
  end

  // L6 producer select
  logic [63:0] map_word [2];
  logic [15:0] producer [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      map_word[s] = high6[s] ? read_data[2*s + 1] : read_data[2*s];
      producer[s] = override6[s] ? override_seq6[s] : map_word[s][16*field6[s] +: 16];
    end
  end

  // L6 to L7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren_valid <= 1'b0;
    end else begin
      ren_valid <= live6;
    end
  end

  always_ff @(posedge clk) begin
    if (live6) begin
      ren_ctx <= ctx6;
      ren_epoch <= epoch6;
      ren_seq <= seq6;
      ren_class <= class6;
      ren_pc <= pc6;
      ren_addr <= addr6;
      ren_src0_found <= found6[0];
      ren_src0_seq <= producer[0];
      ren_src1_found <= found6[1];
      ren_src1_seq <= producer[1];
    end
  end

  assign rename_empty = !dec_valid && !valid6 && !ren_valid;

endmodule
