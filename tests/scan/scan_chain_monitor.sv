// Scan chain monitor

module scan_chain_monitor #(
  parameter int LENGTH = 2,
  parameter     LABEL  = "chain"
) (
  input logic [LENGTH-1:0] qn
);

  localparam int REPORT_LIMIT = 4;

  logic [LENGTH-1:0] model = 'x;
  logic [LENGTH-1:0] known = '0;
  int                errors = 0;
  int                shifts = 0;
  logic              start_out;
  int                counted = 0;
  int                measured = -1;

  // Shift the expected chain
  // Every SDFH drives QN with the inverse of its input, so each position inverts once more.
  task automatic shift(input logic bit_in);
    model = ~((model << 1) | {{(LENGTH - 1){1'b0}}, bit_in});
    known = (known << 1) | {{(LENGTH - 1){1'b0}}, 1'b1};
    shifts++;
  endtask

  function automatic logic flushed();
    return &known;
  endfunction

  function automatic logic last();
    return model[LENGTH-1];
  endfunction

  // Compare every flop and the chain's output
  task automatic check(input logic out, input logic observe, output int bad);
    logic [LENGTH-1:0] diff;
    int reported;

    bad = 0;
    diff = (qn ^ model) & known;
    if (diff !== '0) begin
      reported = 0;
      for (int position = 0; position < LENGTH; position++) begin
        if (known[position] && qn[position] !== model[position]) begin
          bad++;
          if (reported < REPORT_LIMIT) begin
            $display("scan-shift: ERROR chain %0s position %0d: QN %b, expected %b after shift %0d",
                     LABEL, position, qn[position], model[position], shifts);
            reported++;
          end
        end
      end
      if (bad > reported)
        $display("scan-shift: ERROR chain %0s: %0d more flops differ after shift %0d", LABEL, bad - reported, shifts);
    end
    if (observe && known[LENGTH-1] && out !== model[LENGTH-1]) begin
      bad++;
      $display("scan-shift: ERROR chain %0s scan_out %b, expected %b after shift %0d",
               LABEL, out, model[LENGTH-1], shifts);
    end
    errors += bad;
  endtask

  // Time the chain from a change at its input to the change at its output
  task automatic length_start(input logic out);
    start_out = out;
    counted = 0;
    measured = -1;
  endtask

  task automatic length_step(input logic out);
    counted++;
    if (measured < 0 && out !== start_out)
      measured = counted;
  endtask

  task automatic length_check(output int bad);
    bad = 0;
    if (start_out !== 1'b0 && start_out !== 1'b1) begin
      bad = 1;
      $display("scan-shift: ERROR chain %0s scan_out was %b before the ones", LABEL, start_out);
    end else if (measured != LENGTH) begin
      bad = 1;
      if (measured < 0)
        $display("scan-shift: ERROR chain %0s scan_out did not change within %0d shifts, order file has %0d flops",
                 LABEL, counted, LENGTH);
      else
        $display("scan-shift: ERROR chain %0s measures %0d flops, order file has %0d", LABEL, measured, LENGTH);
    end
    errors += bad;
  endtask

endmodule
