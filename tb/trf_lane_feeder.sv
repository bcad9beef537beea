// Lane link and control driver

module trf_lane_feeder (
  input  logic         clk,
  input  logic         active,
  input  logic         checking,
  output logic         lk_valid,
  output logic [3:0]   lk_ctx,
  output logic [127:0] lk_data,
  input  logic         lane_rst_n,
  input  logic         lk_credit,
  input  logic         lk_free_valid,
  input  logic [3:0]   lk_free_ctx,
  output logic         ctl_valid,
  output logic         ctl_start,
  output logic [3:0]   ctl_ctx,
  output logic [5:0]   ctl_base,
  output logic [5:0]   ctl_size
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 131072;
  localparam int START_GAP = 4;

  typedef struct {
    int ctx;
    int flits;
  } block_t;

  typedef struct {
    bit start;
    int ctx;
    bit with_flit;
  } command_t;

  logic [135:0] flits [0:ENTRIES-1];
  logic [15:0]  regions [0:15];

  bit used [16];
  int base [16];
  int size [16];
  int words [16];
  int first [16];
  int length [16];

  bit running [16];
  bit stopping [16];
  bit restart_after [16];
  int sent [16];
  int free [16];
  int held [16];
  int reserved [16];
  int start_cycle [16];
  int maturing [16][$];
  int remaining [16];
  bit padding [16];
  int complete_records [16];

  block_t   link [$];
  command_t commands [$];

  int round_trip = 20;
  int link_percent = 100;
  int burst = 1;
  int group_left [16];
  int cycle = 0;
  int errors = 0;
  int last_issue = -10;
  int next_ctx = 0;
  int flit_count = 0;

  // Free entries of the lane's input FIFO, as the distributor slice counts them
  localparam int FIFO_ENTRIES = 8;
  int credits = FIFO_ENTRIES;
  int credit_stalls = 0;
  int free_count = 0;
  int stops = 0;
  int stops_with_flit = 0;
  int stop_wait = 0;

  initial begin
    lk_valid = 1'b0;
    lk_ctx = '0;
    lk_data = '0;
    ctl_valid = 1'b0;
    ctl_start = 1'b0;
    ctl_ctx = '0;
    ctl_base = '0;
    ctl_size = '0;
  end

  // Load regions.hex and flits.hex of a case
  task automatic load(input string directory);
    int entries;
    for (int i = 0; i < ENTRIES; i++)
      flits[i] = '0;
    for (int c = 0; c < 16; c++)
      regions[c] = '0;
    $readmemh({directory, "/regions.hex"}, regions);
    $readmemh({directory, "/flits.hex"}, flits);
    for (int c = 0; c < 16; c++) begin
      used[c] = regions[c][12];
      base[c] = int'(regions[c][11:6]);
      size[c] = int'(regions[c][5:0]);
      words[c] = 4 * (size[c] == 0 ? 64 : size[c]);
      first[c] = 0;
      length[c] = 0;
    end
    entries = 0;
    while (entries < ENTRIES && !flits[entries][135]) begin
      int c;
      c = int'(flits[entries][131:128]);
      if (length[c] == 0)
        first[c] = entries;
      length[c]++;
      entries++;
    end
    if (entries == ENTRIES)
      fail("flits.hex has no end marker");
    clear();
  endtask

  task automatic configure(input int trip, input int percent);
    round_trip = trip;
    link_percent = percent;
  endtask

  // Reserve blocks in groups, so that the flits of a group's reads reach the lane back to back
  task automatic configure_burst(input int blocks);
    burst = blocks;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: link: %s", cycle, message);
  endtask

  // End every context, as a lane reset does
  task automatic clear();
    for (int c = 0; c < 16; c++) begin
      running[c] = 1'b0;
      stopping[c] = 1'b0;
      restart_after[c] = 1'b0;
      sent[c] = 0;
      free[c] = 0;
      held[c] = 0;
      reserved[c] = 0;
      group_left[c] = 0;
      maturing[c].delete();
      remaining[c] = 0;
      padding[c] = 1'b0;
      complete_records[c] = 0;
    end
    link.delete();
    commands.delete();
  endtask

  task automatic start(input int c);
    commands.push_back('{start: 1'b1, ctx: c, with_flit: 1'b0});
  endtask

  task automatic start_all();
    for (int c = 0; c < 16; c++)
      if (used[c])
        start(c);
  endtask

  // Stop a context, then start it again once its words are back
  task automatic stop(input int c, input bit restart, input bit with_flit);
    restart_after[c] = restart;
    commands.push_back('{start: 1'b0, ctx: c, with_flit: with_flit});
  endtask

  function automatic bit complete(input int c);
    return !running[c] && held[c] == 0 && reserved[c] == 0;
  endfunction

  function automatic bit settled();
    for (int c = 0; c < 16; c++)
      if (stopping[c] || restart_after[c] || (running[c] && (held[c] != 0 || reserved[c] != 0)))
        return 1'b0;
    return commands.size() == 0 && link.size() == 0;
  endfunction

  function automatic int words_held();
    int total = 0;
    for (int c = 0; c < 16; c++)
      total += held[c];
    return total;
  endfunction

  // Count the complete records, pads aside, in a flit sent to the lane
  task automatic parse(input int c, input logic [127:0] data);
    for (int b = 0; b < 16; b++) begin
      logic [7:0] value;
      value = data[8*b +: 8];
      if (remaining[c] == 0) begin
        remaining[c] = int'(value[3:0]) + 1;
        padding[c] = value[7:6] == 2'd2;
      end
      remaining[c]--;
      if (remaining[c] == 0 && !padding[c])
        complete_records[c]++;
    end
  endtask

  always @(posedge clk) begin
    bit issue_ready;
    ctl_valid <= 1'b0;
    lk_valid <= 1'b0;

    // Take a credit back, and start again from a full count while the lane is in reset
    if (!lane_rst_n) begin
      credits = FIFO_ENTRIES;
    end else if (lk_credit) begin
      credits++;
      if (credits > FIFO_ENTRIES)
        fail($sformatf("credit beyond the %0d FIFO entries", FIFO_ENTRIES));
    end

    // Take freed words back after the fetch round trip
    if (lk_free_valid && checking) begin
      int c;
      c = int'(lk_free_ctx);
      free_count++;
      if (held[c] == 0) begin
        fail($sformatf("context %0d freed a word that it does not hold", c));
      end else begin
        held[c]--;
        if (running[c])
          maturing[c].push_back(cycle + round_trip);
      end
    end
    for (int c = 0; c < 16; c++) begin
      while (maturing[c].size() > 0 && maturing[c][0] <= cycle) begin
        void'(maturing[c].pop_front());
        free[c]++;
      end
      if (stopping[c] && held[c] == 0 && reserved[c] == 0) begin
        stopping[c] = 1'b0;
        if (restart_after[c]) begin
          restart_after[c] = 1'b0;
          start(c);
        end
      end
    end

    if (active) begin
      // Issue a start or a stop, where a stop can wait for a flit of its context
      issue_ready = commands.size() > 0;
      if (issue_ready && !commands[0].start && commands[0].with_flit) begin
        issue_ready = (link.size() > 0 && link[0].ctx == commands[0].ctx) || stop_wait >= 64;
        stop_wait++;
      end
      if (issue_ready && commands[0].start && !complete(commands[0].ctx))
        issue_ready = 1'b0;
      if (issue_ready) begin
        command_t command;
        int c;
        command = commands.pop_front();
        c = command.ctx;
        stop_wait = 0;
        ctl_valid <= 1'b1;
        ctl_start <= command.start;
        ctl_ctx <= 4'(c);
        ctl_base <= 6'(base[c]);
        ctl_size <= 6'(size[c]);
        if (command.start) begin
          running[c] = 1'b1;
          sent[c] = 0;
          group_left[c] = 0;
          free[c] = words[c];
          maturing[c].delete();
          remaining[c] = 0;
          padding[c] = 1'b0;
          complete_records[c] = 0;
          start_cycle[c] = cycle + 1;
        end else if (running[c]) begin
          running[c] = 1'b0;
          stopping[c] = 1'b1;
          stops++;
          if (link.size() > 0 && link[0].ctx == c && link_percent == 100)
            stops_with_flit++;
        end
      end

      // Reserve the next block of a context, as a read of four words. The first block of a
      // group also waits for the words of the rest of the group.
      if (cycle - last_issue >= 2) begin
        for (int k = 0; k < 16; k++) begin
          int c;
          int count;
          int needed;
          c = (next_ctx + k) % 16;
          count = length[c] - sent[c];
          if (count > 4)
            count = 4;
          needed = count;
          if (group_left[c] == 0)
            needed = length[c] - sent[c] < 4 * burst ? length[c] - sent[c] : 4 * burst;
          if (running[c] && count > 0 && free[c] >= needed && cycle >= start_cycle[c] + START_GAP)
          begin
            free[c] -= count;
            reserved[c] += count;
            sent[c] += count;
            link.push_back('{ctx: c, flits: count});
            last_issue = cycle;
            group_left[c] = group_left[c] == 0 ? burst - 1 : group_left[c] - 1;
            next_ctx = group_left[c] == 0 ? (c + 1) % 16 : c;
            break;
          end
        end
      end

      // Send one flit of the oldest block on a credit, even for a context that has just stopped
      if (link.size() > 0 && credits == 0)
        credit_stalls++;
      if (link.size() > 0 && credits > 0 && int'($urandom_range(99)) < link_percent) begin
        int c;
        int index;
        c = link[0].ctx;
        index = first[c] + sent[c] - reserved[c];
        lk_valid <= 1'b1;
        lk_ctx <= 4'(c);
        lk_data <= flits[index][127:0];
        parse(c, flits[index][127:0]);
        reserved[c]--;
        held[c]++;
        flit_count++;
        credits--;
        link[0].flits--;
        if (link[0].flits == 0)
          void'(link.pop_front());
      end
    end
    cycle++;
  end

endmodule
