// AXI4 read memory for the four-state bench

module trf_fourstate_memory #(
  parameter int LATENCY = 24
) (
  input  logic         clk,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [6:0]   axi_arid,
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

  logic [255:0] beats [0:BEATS-1];
  logic [31:0]  listed [0:4095];
  bit           error_beat [0:BEATS-1];

  // Reads in acceptance order, served in that order
  int read_beat [$];
  int read_id [$];
  int read_due [$];
  int second = 0;
  int cycle = 0;
  int errors = 0;
  int reads = 0;

  initial begin
    axi_arready = 1'b1;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  // Load the beats and the error list of a case
  task automatic load(input string directory);
    for (int i = 0; i < BEATS; i++) begin
      beats[i] = '0;
      error_beat[i] = 1'b0;
    end
    for (int i = 0; i < 4096; i++)
      listed[i] = 32'hffff_ffff;
    $readmemh({directory, "/mem.hex"}, beats);
    $readmemh({directory, "/errors.hex"}, listed);
    for (int i = 0; i < 4096 && listed[i] != 32'hffff_ffff; i++)
      error_beat[listed[i] % BEATS] = 1'b1;
  endtask

  always @(posedge clk) begin
    bit taken;
    cycle++;

    // Accept a read
    if (axi_arvalid === 1'b1) begin
      if (^{axi_araddr, axi_arid} === 1'bx) begin
        errors++;
        $display("ERROR cycle %0d: memory: AR address or ID unknown", cycle);
      end
      read_beat.push_back(int'(axi_araddr[20:5]));
      read_id.push_back(int'(axi_arid));
      read_due.push_back(cycle + LATENCY);
      reads++;
    end

    // Retire the beat on the bus
    taken = axi_rvalid && axi_rready === 1'b1;
    if (taken) begin
      if (second) begin
        void'(read_beat.pop_front());
        void'(read_id.pop_front());
        void'(read_due.pop_front());
      end
      second = !second;
    end

    // Present the next beat
    if (!axi_rvalid || taken) begin
      if (read_due.size() > 0 && read_due[0] <= cycle) begin
        int index;
        index = (read_beat[0] + second) % BEATS;
        axi_rvalid <= 1'b1;
        axi_rid <= 7'(read_id[0]);
        axi_rlast <= 1'(second);
        axi_rresp <= error_beat[index] ? 2'b10 : 2'b00;
        axi_rdata <= error_beat[index] ? '0 : beats[index];
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
      end
    end
  end

endmodule
