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

  logic [N-1:0]   after_last;
  logic [2*N-1:0] doubled;
  logic [2*N-1:0] seen;
  logic [2*N-1:0] first;

  // Prefer requests after the last grant, then wrap round
  // The requests after the last grant sit below a second copy of all requests, so that one
  // prefix OR of logarithmic depth finds the winner. A ripple scan is too slow for the read pick.
  // Five doubling steps cover the 32 bits, since the 4-bit grant_id limits N to 16.
  assign doubled = {request, request & after_last};

  always_comb begin
    seen = doubled;
    for (int level = 0; level < 5; level++) begin
      seen = seen | (seen << (1 << level));
    end
  end

  assign first = doubled & ~(seen << 1);
  assign grant = first[N-1:0] | first[2*N-1:N];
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
