// Lane PC and address rebuild

module trf_lane_rebuild #(
  parameter int CONTEXTS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                stop_valid,
  input  logic [3:0]          ctl_id,
  input  logic [CONTEXTS-1:0] epoch,

  input  logic                l4_valid,
  input  logic [3:0]          l4_ctx,
  input  logic [127:0]        l4_bytes,
  input  logic [15:4]         l4_reach,
  input  logic                l4_last_sign,
  input  logic                l4_same,
  input  logic [47:0]         l4_pc_base,
  input  logic [47:0]         l4_addr_base,
  input  logic [15:0]         l4_seq_last,

  output logic                dec_valid,
  output logic [3:0]          dec_ctx,
  output logic                dec_epoch,
  output logic [15:0]         dec_seq,
  output logic [1:0]          dec_class,
  output logic [47:0]         dec_pc,
  output logic [47:0]         dec_addr,
  output logic                dec_dst_valid,
  output logic [5:0]          dec_dst,
  output logic                dec_src0_valid,
  output logic [5:0]          dec_src0,
  output logic                dec_src1_valid,
  output logic [5:0]          dec_src1
);

  logic [7:0] field_byte [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      field_byte[j] = l4_bytes[8*j +: 8];
    end
  end

  // PC delta size, one-hot, with 7 read as 6
  logic [2:0] pc_code;
  logic [6:0] pc_size;

  assign pc_code = {field_byte[3][7], field_byte[2][7], field_byte[1][7]};

  always_comb begin
    pc_size = '0;
    pc_size[pc_code == 3'd7 ? 3'd6 : pc_code] = 1'b1;
  end

  // PC delta, sign-extended
  logic        pc_sign;
  logic [47:0] pc_delta;

  always_comb begin
    pc_sign = 1'b0;
    for (int k = 1; k < 7; k++) begin
      pc_sign = pc_sign | (pc_size[k] & field_byte[3 + k][7]);
    end
  end

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      pc_delta[8*j +: 8] = (|(pc_size >> (j + 1))) ? field_byte[4 + j] : {8{pc_sign}};
    end
    if (pc_size[0]) begin
      pc_delta = 48'd4;
    end
  end

  // Address delta after the PC delta, as long as the record allows and at most 6 bytes
  logic [5:0]  addr_keep;
  logic [7:0]  addr_byte [6];
  logic        addr_sign;
  logic [47:0] addr_delta;

  always_comb begin
    addr_keep = '0;
    addr_sign = 1'b0;
    for (int j = 0; j < 6; j++) begin
      addr_byte[j] = '0;
    end
    for (int k = 0; k < 7; k++) begin
      for (int j = 0; j < 6; j++) begin
        addr_keep[j] = addr_keep[j] | (pc_size[k] & l4_reach[4 + k + j]);
        addr_byte[j] = addr_byte[j] | (field_byte[4 + k + j] & {8{pc_size[k]}});
      end
      addr_sign = addr_sign | (pc_size[k] & (l4_reach[9 + k] ? field_byte[9 + k][7] : l4_last_sign));
    end
  end

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      addr_delta[8*j +: 8] = addr_keep[j] ? addr_byte[j] : {8{addr_sign & addr_keep[0]}};
    end
  end

  // Rebuild, forwarding the previous record of the same context
  logic        sync;
  logic [47:0] pc_start;
  logic [47:0] addr_start;
  logic [47:0] pc_next;
  logic [47:0] addr_next;
  logic        l4_live;

  assign sync = field_byte[0][7:6] == 2'd1;
  assign pc_start = l4_same ? dec_pc : l4_pc_base;
  assign addr_start = l4_same ? dec_addr : l4_addr_base;
  assign pc_next = sync ? l4_bytes[79:32] : pc_start + pc_delta;
  assign addr_next = sync ? l4_bytes[127:80] : addr_start + addr_delta;
  assign l4_live = l4_valid && !(stop_valid && ctl_id == l4_ctx);

  // L4 output register
  logic dec_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= l4_live;
    end
  end

  trf_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (!rst_n || l4_valid),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_ctx <= l4_ctx;
    dec_epoch <= epoch[l4_ctx];
    dec_seq <= (l4_same ? dec_seq : l4_seq_last) + 16'd1;
    dec_class <= field_byte[0][5:4];
    dec_pc <= pc_next;
    dec_addr <= addr_next;
    dec_dst_valid <= field_byte[1][6];
    dec_dst <= field_byte[1][5:0];
    dec_src0_valid <= field_byte[2][6];
    dec_src0 <= field_byte[2][5:0];
    dec_src1_valid <= field_byte[3][6];
    dec_src1 <= field_byte[3][5:0];
  end

endmodule
