// Isolation clamp

module trf_iso_and #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic             enable,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (d[i]),
      .B (enable),
      .Y (q[i])
    );
  end

endmodule
