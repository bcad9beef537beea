// Round-robin arbiter

module trf_lane_rr #(
  parameter int N = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant,
  output logic [3:0]   grant_id,
  output logic         grant_valid
);

  logic [N-1:0] after_last;
  logic [N-1:0] late;
  logic [N-1:0] first_late;
  logic [N-1:0] first_any;
  logic         late_valid;

  // Prefer requests after the last grant, then wrap round
  assign late = request & after_last;
  assign late_valid = |late;

  always_comb begin
    logic seen_late;
    logic seen_any;
    seen_late = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < N; i++) begin
      first_late[i] = late[i] & ~seen_late;
      first_any[i] = request[i] & ~seen_any;
      seen_late = seen_late | late[i];
      seen_any = seen_any | request[i];
    end
  end

  assign grant = late_valid ? first_late : first_any;
  assign grant_valid = |request;

  always_comb begin
    grant_id = '0;
    for (int i = 0; i < N; i++) begin
      grant_id = grant_id | ({4{grant[i]}} & 4'(i));
    end
  end

  // Move the pointer past the taken grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && grant_valid) begin
      for (int i = 0; i < N; i++) begin
        after_last[i] <= |(grant & ((N'(1) << i) - N'(1)));
      end
    end
  end

endmodule
