// AXI4 read memory model

module trf_axi_memory (
  input  logic         clk,
  input  logic         connected,
  input  logic         checking,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [6:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [6:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 65536;

  typedef struct {
    int       beat;
    logic [6:0] id;
    int       ready;
    int       sent;
    int       accepted;
  } read_t;

  logic [255:0] beats [0:BEATS-1];
  bit           error_beat [0:BEATS-1];
  read_t        reads [$];

  int latency_min = 20;
  int latency_max = 20;
  int arready_percent = 100;
  int rvalid_percent = 100;
  bit interleave = 0;
  int spacing = 0;
  bit [127:0] held_ids = '0;
  bit blocked = 0;

  int cycle = 0;
  int errors = 0;
  int read_count = 0;
  int beat_count = 0;
  int error_count = 0;
  int close_reads = 0;
  int last_accept = -10;
  bit ar_waiting = 0;
  logic [39:0] ar_addr_held;
  logic [6:0]  ar_id_held;
  logic [7:0]  ar_len_held;
  int          presented = -1;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  // Load the trace memory and the error list of a case
  task automatic load(input string directory);
    logic [31:0] listed [0:4095];
    for (int i = 0; i < BEATS; i++) begin
      beats[i] = '0;
      error_beat[i] = 1'b0;
    end
    for (int i = 0; i < 4096; i++)
      listed[i] = 32'hFFFF_FFFF;
    $readmemh({directory, "/mem.hex"}, beats);
    $readmemh({directory, "/errors.hex"}, listed);
    for (int i = 0; i < 4096 && listed[i] != 32'hFFFF_FFFF; i++) begin
      if (listed[i] < BEATS) begin
        error_beat[listed[i]] = 1'b1;
        error_count++;
      end
    end
  endtask

  task automatic configure(input int minimum, input int maximum, input int ar_percent,
                           input int r_percent, input bit mix);
    latency_min = minimum;
    latency_max = maximum;
    arready_percent = ar_percent;
    rvalid_percent = r_percent;
    interleave = mix;
  endtask

  // Keep accepted reads at least this many cycles apart
  task automatic space_reads(input int cycles);
    spacing = cycles;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: axi: %s", cycle, message);
  endtask

  function automatic int latency();
    if (latency_max <= latency_min)
      return latency_min;
    return latency_min + int'($urandom_range(latency_max - latency_min));
  endfunction

  // Keep back the beats of one ID until it is released
  task automatic hold_id(input logic [6:0] id, input bit held);
    held_ids[id] = held;
  endtask

  task automatic block_reads(input bit value);
    blocked = value;
  endtask

  task automatic release_all();
    held_ids = '0;
  endtask

  function automatic int reads_of(input logic [6:0] id, input int cutoff);
    int count = 0;
    for (int i = 0; i < reads.size(); i++)
      if (reads[i].id == id && reads[i].accepted < cutoff)
        count++;
    return count;
  endfunction

  // Count the reads of one ID whose first beat is due
  function automatic int due_of(input logic [6:0] id);
    int count = 0;
    for (int i = 0; i < reads.size(); i++)
      if (reads[i].id == id && reads[i].ready <= cycle)
        count++;
    return count;
  endfunction

  // Count the reads whose first beat is due
  function automatic int reads_due();
    int count = 0;
    for (int i = 0; i < reads.size(); i++)
      if (reads[i].ready <= cycle)
        count++;
    return count;
  endfunction

  // Pick the next beat among the oldest ready read of each ID
  function automatic int pick();
    bit [127:0] seen = '0;
    int choices [$];
    for (int i = 0; i < reads.size(); i++) begin
      if (!seen[reads[i].id] && !held_ids[reads[i].id]) begin
        seen[reads[i].id] = 1'b1;
        if (reads[i].ready <= cycle) begin
          if (!interleave)
            return i;
          choices.push_back(i);
        end
      end
    end
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  always @(posedge clk) begin
    bit r_taken;
    cycle <= cycle + 1;

    // Check the address channel
    if (connected && checking && ar_waiting) begin
      if (!axi_arvalid || axi_araddr != ar_addr_held || axi_arid != ar_id_held
          || axi_arlen != ar_len_held)
        fail("AR request changed before it was accepted");
    end
    ar_waiting = connected && axi_arvalid && !axi_arready;
    ar_addr_held = axi_araddr;
    ar_id_held = axi_arid;
    ar_len_held = axi_arlen;

    // Accept a read
    if (connected && axi_arvalid && axi_arready) begin
      if (checking) begin
        if (axi_arlen != 8'd1)
          fail($sformatf("ARLEN %0d, not 1", axi_arlen));
        if (axi_araddr[5:0] != 6'd0)
          fail($sformatf("ARADDR %h is not 64-byte aligned", axi_araddr));
        if (axi_araddr >= 40'(BEATS * 32))
          fail($sformatf("ARADDR %h is outside the trace memory", axi_araddr));
        if (axi_arid[6] && axi_arid != 7'h40)
          fail($sformatf("control-stream ARID %h", axi_arid));
        if (cycle - last_accept < 2) begin
          close_reads++;
          if (close_reads == 1)
            fail("two reads accepted in consecutive cycles");
        end
      end
      last_accept = cycle;
      read_count++;
      reads.push_back('{beat: int'(axi_araddr[20:5]), id: axi_arid, ready: cycle + latency(),
                        sent: 0, accepted: cycle});
    end

    // Retire an accepted beat
    r_taken = connected && axi_rvalid && axi_rready;
    if (r_taken) begin
      beat_count++;
      reads[presented].sent++;
      if (reads[presented].sent == 2)
        reads.delete(presented);
      presented = -1;
    end

    // Present the next beat, holding it until it is taken
    if (!axi_rvalid || r_taken) begin
      int choice;
      choice = -1;
      if (int'($urandom_range(99)) < rvalid_percent)
        choice = pick();
      if (choice >= 0) begin
        int index;
        index = (reads[choice].beat + reads[choice].sent) % BEATS;
        presented = choice;
        axi_rvalid <= 1'b1;
        axi_rid <= reads[choice].id;
        axi_rlast <= reads[choice].sent == 1;
        if (error_beat[index]) begin
          axi_rresp <= 2'b10;
          axi_rdata <= {8{$urandom}};
        end else begin
          axi_rresp <= 2'b00;
          axi_rdata <= beats[index];
        end
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
      end
    end

    axi_arready <= int'($urandom_range(99)) < arready_percent && cycle + 1 - last_accept >= spacing
                   && !blocked;
  end

endmodule
