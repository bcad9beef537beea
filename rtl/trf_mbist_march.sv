// March 9N memory test engine

module trf_mbist_march #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128,
  parameter int DEPTH = 256
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output logic                 bist_rd,
  output logic                 bist_wr,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_wdata,
  input  logic [DATA_BITS-1:0] rdata
);

  localparam logic [ADDR_BITS-1:0] LAST_ADDR = ADDR_BITS'(DEPTH - 1);
  localparam logic [DATA_BITS-1:0] EVEN_PATTERN = {(DATA_BITS / 4){4'h5}};

  logic                 running;
  logic                 flushing;
  logic [2:0]           element;
  logic                 reading;
  logic [ADDR_BITS-1:0] address;
  logic                 descending;
  logic                 at_end;
  logic                 read_value;
  logic                 write_value;
  logic                 read_pending;
  logic                 read_expect;
  logic                 check_pending;
  logic                 check_expect;
  logic [DATA_BITS-1:0] read_data;
  logic [DATA_BITS-1:0] expected;
  logic                 mismatch;

  // Decode the current march element
  assign descending = (element[1] & element[0]) | element[2];
  assign at_end = descending ? (address == '0) : (address == LAST_ADDR);
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;

  // Drive the test port
  assign bist_rd = running & reading;
  assign bist_wr = running & ~reading;
  assign bist_addr = address;
  assign bist_wdata = (address[0] ^ write_value) ? ~EVEN_PATTERN : EVEN_PATTERN;

  // Step through the elements, one operation per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      reading <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      reading <= 1'b0;
      address <= '0;
    end else if (running) begin
      if (reading) begin
        reading <= 1'b0;
      end else if (!at_end) begin
        reading <= element != 3'd0;
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element == 3'd4) begin
        running <= 1'b0;
      end else begin
        element <= element + 1'b1;
        reading <= 1'b1;
        address <= element[1] ? LAST_ADDR : '0;
      end
    end
  end

  // Track reads through the macro and the capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      read_pending <= bist_rd & ~start;
      check_pending <= read_pending & ~start;
    end
  end

  always_ff @(posedge clk) begin
    read_expect <= address[0] ^ read_value;
    check_expect <= read_expect;
  end

  // Capture read data before comparing, to keep the compare off the macro output path
  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= rdata;
  end

  assign expected = check_expect ? ~EVEN_PATTERN : EVEN_PATTERN;
  assign mismatch = check_pending && read_data != expected;

  // Hold done and fail until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      flushing <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      flushing <= running & ~reading & at_end & element == 3'd4;
      if (flushing)
        done <= 1'b1;
      if (mismatch)
        fail <= 1'b1;
    end
  end

  assign busy = running | flushing;

endmodule
