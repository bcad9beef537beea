// Record stream check against the reference model

module trf_fourstate_records (
  input  logic         clk,
  input  logic         checking,
  input  logic [3:0]   rec_valid,
  input  logic [15:0]  rec_ctx,
  input  logic [511:0] rec_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 65536;

  logic [135:0] expected [0:ENTRIES-1];
  logic [3:0]   mode [0:63];

  int first [64];
  int length [64];
  int position [64];
  int runs [64];
  int runs_at_mark [64];
  int cycle = 0;
  int errors = 0;
  int received = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: records: %s", cycle, message);
  endtask

  // Load expect.hex and ctxmode.hex, and index the streams
  task automatic load(input string directory);
    int entry;
    for (int i = 0; i < ENTRIES; i++)
      expected[i] = '0;
    for (int c = 0; c < 64; c++) begin
      first[c] = 0;
      length[c] = 0;
      position[c] = 0;
      runs[c] = 0;
      runs_at_mark[c] = 0;
    end
    $readmemh({directory, "/expect.hex"}, expected);
    $readmemh({directory, "/ctxmode.hex"}, mode);

    entry = 0;
    while (entry < ENTRIES && expected[entry][135] !== 1'b1) begin
      int c;
      c = int'(expected[entry][133:128]);
      if (length[c] == 0)
        first[c] = entry;
      length[c]++;
      entry++;
    end
    if (entry == ENTRIES)
      fail("expect.hex has no end marker");
    for (int c = 0; c < 64; c++) begin
      if (^mode[c] === 1'bx || mode[c] > 3)
        fail($sformatf("ctxmode.hex has no valid mode for context %0d", c));
    end
    $display("records: %0d expected entries loaded from %s", entry, directory);
  endtask

  // Accept the next record of a run, or record 0 of a new run
  task automatic take(input int c, input logic [127:0] data);
    received++;
    if (mode[c] == 0) begin
      fail($sformatf("context %0d runs no stream but presented %h", c, data));
    end else if (position[c] < length[c] && data === expected[first[c] + position[c]][127:0]) begin
      if (position[c] == 0)
        runs[c]++;
      position[c]++;
    end else if (mode[c] != 1 && length[c] > 0 && data === expected[first[c]][127:0]) begin
      runs[c]++;
      position[c] = 1;
    end else if (position[c] < length[c]) begin
      fail($sformatf("context %0d record %0d of run %0d: got %h, expected %h", c, position[c],
                     runs[c], data, expected[first[c] + position[c]][127:0]));
    end else begin
      fail($sformatf("context %0d presented a record beyond its %0d: %h", c, length[c], data));
    end
  endtask

  function automatic bit complete(input int c);
    case (mode[c])
      4'd0:    return runs[c] == 0;
      4'd1:    return length[c] == 0 || (runs[c] == 1 && position[c] == length[c]);
      4'd2:    return length[c] == 0 || (runs[c] >= 1 && position[c] == length[c]);
      default: return 1'b1;
    endcase
  endfunction

  function automatic int incomplete();
    int count = 0;
    for (int c = 0; c < 64; c++)
      if (!complete(c))
        count++;
    return count;
  endfunction

  // Note the runs so far, so that later runs can be told apart
  task automatic mark();
    for (int c = 0; c < 64; c++)
      runs_at_mark[c] = runs[c];
  endtask

  // Count the restartable streams that have not run in full since the mark
  function automatic int unfinished_since_mark();
    int count = 0;
    for (int c = 0; c < 64; c++)
      if (mode[c] == 2 && length[c] > 0 && (runs[c] == runs_at_mark[c] || position[c] != length[c]))
        count++;
    return count;
  endfunction

  // Report each stream at the end
  task automatic summary();
    for (int c = 0; c < 64; c++) begin
      string state;
      state = complete(c) ? "complete" : "incomplete";
      if (length[c] > 0 || runs[c] > 0)
        $display("records: context %0d:%0d mode %0d, %0d runs (%0d after the mark), at %0d of %0d, %s",
                 c / 16, c % 16, mode[c], runs[c], runs[c] - runs_at_mark[c], position[c], length[c],
                 state);
      if (!complete(c))
        fail($sformatf("context %0d:%0d is incomplete", c / 16, c % 16));
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_valid[lane] === 1'b1 && ^rec_ctx[4*lane +: 4] === 1'bx)
          fail($sformatf("lane %0d presented a record with an unknown context", lane));
        else if (rec_valid[lane] === 1'b1)
          take(lane * 16 + int'(rec_ctx[4*lane +: 4]), rec_data[128*lane +: 128]);
      end
    end
  end

endmodule
