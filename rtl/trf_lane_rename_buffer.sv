// Rename write buffer

module trf_lane_rename_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [6:0]  read_word,
  input  logic [1:0]  read_field,
  output logic        overlay_hit,
  output logic [15:0] overlay_seq,
  input  logic        insert_valid,
  input  logic [6:0]  insert_word,
  input  logic [1:0]  insert_field,
  input  logic [15:0] insert_seq,
  output logic        write_enable,
  output logic [6:0]  write_word,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  logic [1:0]       entry_valid;
  logic [6:0]       entry_word  [2];
  logic [3:0]       entry_mask  [2];
  logic [3:0][15:0] entry_data  [2];

  logic [1:0] eligible;
  logic [1:0] land;
  logic [1:0] merge;
  logic [1:0] free;
  logic [1:0] allocate;
  logic [1:0] lookup;
  logic [3:0] insert_select;
  logic [3:0] land_mask;

  // Hold back the word being read
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      eligible[e] = entry_valid[e] && !(read_enable && read_word == entry_word[e]);
    end
  end

  assign land[0] = eligible[0];
  assign land[1] = eligible[1] && !eligible[0];

  // Drive the macro write port
  assign land_mask = land[1] ? entry_mask[1] : entry_mask[0];
  assign write_enable = |eligible;
  assign write_word = land[1] ? entry_word[1] : entry_word[0];
  assign write_data = land[1] ? entry_data[1] : entry_data[0];

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      write_mask[16*f +: 16] = {16{land_mask[f]}};
    end
  end

  // Merge or allocate
  // Entries always hold different words, so the read can block at most one of them. A full
  // buffer therefore lands an entry in the cycle in which the next destination arrives.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      merge[e] = insert_valid && entry_valid[e] && !land[e] && entry_word[e] == insert_word;
      free[e] = !entry_valid[e] || land[e];
    end
  end

  assign allocate[0] = insert_valid && !(|merge) && free[0];
  assign allocate[1] = insert_valid && !(|merge) && free[1] && !free[0];
  assign insert_select = 4'b0001 << insert_field;

  // Update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (allocate[e]) begin
          entry_valid[e] <= 1'b1;
          entry_word[e] <= insert_word;
          entry_mask[e] <= insert_select;
          entry_data[e][insert_field] <= insert_seq;
        end else if (merge[e]) begin
          entry_mask[e] <= entry_mask[e] | insert_select;
          entry_data[e][insert_field] <= insert_seq;
        end else if (land[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Overlay pending fields
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      lookup[e] = entry_valid[e] && entry_word[e] == read_word && entry_mask[e][read_field];
    end
  end

  assign overlay_hit = |lookup;
  assign overlay_seq = lookup[1] ? entry_data[1][read_field] : entry_data[0][read_field];

endmodule
