// Output record checker

module trf_record_checker (
  input  logic         clk,
  input  logic         checking,
  input  logic [3:0]   rec_valid,
  input  logic [15:0]  rec_ctx,
  input  logic [511:0] rec_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 262144;
  localparam int CONTEXTS = 64;

  localparam int NONE = 0;
  localparam int ONE = 1;
  localparam int RESTARTED = 2;
  localparam int ANY = 3;

  logic [135:0] expected [0:ENTRIES-1];
  logic [3:0]   case_mode [0:CONTEXTS-1];

  int mode [CONTEXTS];
  int first [CONTEXTS];
  int length [CONTEXTS];
  int position [CONTEXTS];
  int runs [CONTEXTS];
  int received [CONTEXTS];

  int cycle = 0;
  int errors = 0;
  int total_expected = 0;
  int total_received = 0;

  // Load expect.hex and ctxmode.hex of a case
  task automatic load(input string directory, input int contexts);
    int entries;
    for (int i = 0; i < ENTRIES; i++)
      expected[i] = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      case_mode[c] = 4'd0;
      first[c] = 0;
      length[c] = 0;
    end
    $readmemh({directory, "/expect.hex"}, expected);
    $readmemh({directory, "/ctxmode.hex"}, case_mode, 0, contexts - 1);

    // Index the streams, which follow one another
    entries = 0;
    while (entries < ENTRIES && !expected[entries][135]) begin
      int c;
      c = int'(expected[entries][133:128]);
      if (length[c] == 0)
        first[c] = entries;
      else if (first[c] + length[c] != entries)
        fail($sformatf("expect.hex: context %0d is not contiguous at entry %0d", c, entries));
      length[c]++;
      entries++;
    end
    if (entries == ENTRIES)
      fail("expect.hex has no end marker");
    total_expected = entries;

    for (int c = 0; c < CONTEXTS; c++) begin
      mode[c] = int'(case_mode[c]);
      if (mode[c] > ANY)
        fail($sformatf("ctxmode.hex: context %0d has mode %0d", c, mode[c]));
      if (mode[c] == NONE && length[c] != 0)
        fail($sformatf("context %0d has records but mode 0", c));
    end
    restart();
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: records: %s", cycle, message);
  endtask

  // Expect every stream to start again from record 0
  task automatic restart();
    for (int c = 0; c < CONTEXTS; c++) begin
      position[c] = 0;
      runs[c] = 0;
      received[c] = 0;
    end
  endtask

  task automatic set_mode(input int c, input int value);
    mode[c] = value;
  endtask

  function automatic bit complete(input int c);
    case (mode[c])
      NONE:      return received[c] == 0;
      ONE:       return length[c] == 0 ? received[c] == 0 : runs[c] == 1 && position[c] == length[c];
      RESTARTED: return (length[c] == 0 || runs[c] >= 1) && position[c] == length[c];
      default:   return 1'b1;
    endcase
  endfunction

  // Every stream has reached its last record in its latest run, whatever its mode
  function automatic bit delivered();
    for (int c = 0; c < CONTEXTS; c++)
      if (mode[c] != NONE && length[c] > 0 && (runs[c] == 0 || position[c] != length[c]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int incomplete();
    int count = 0;
    for (int c = 0; c < CONTEXTS; c++)
      if (!complete(c))
        count++;
    return count;
  endfunction

  // Report every stream that has not finished
  task automatic check_complete(input string phase);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!complete(c))
        fail($sformatf("%s: context %0d (lane %0d) has %0d of %0d records in run %0d, mode %0d",
                       phase, c, c / 16, position[c], length[c], runs[c], mode[c]));
    end
  endtask

  function automatic logic [127:0] record_at(input int c, input int n);
    return expected[first[c] + n][127:0];
  endfunction

  task automatic take(input int c, input logic [127:0] data);
    int n;
    n = position[c];
    received[c]++;
    total_received++;
    if (mode[c] == NONE) begin
      fail($sformatf("context %0d presented a record but runs no stream: %h", c, data));
    end else if (n < length[c] && data == record_at(c, n)) begin
      if (n == 0)
        runs[c]++;
      position[c]++;
    end else if (mode[c] != ONE && length[c] > 0 && data == record_at(c, 0)) begin
      runs[c]++;
      position[c] = 1;
    end else if (n < length[c]) begin
      // Step past a wrong record, so that one bad record gives one error
      fail($sformatf("context %0d record %0d of run %0d: got %h, expected %h", c, n,
                     runs[c], data, record_at(c, n)));
      if (n == 0)
        runs[c]++;
      position[c]++;
    end else begin
      fail($sformatf("context %0d presented a record beyond its %0d: %h", c, length[c], data));
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_valid[lane])
          take(lane * 16 + int'(rec_ctx[4*lane +: 4]), rec_data[128*lane +: 128]);
      end
    end
  end

endmodule
