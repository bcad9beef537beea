// Register file wrapper

module trf_sram_rf128x64 (
  input  logic        clk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // Select the test port
  assign macro_ren = bist_en ? bist_rd : re;
  assign macro_raddr = bist_en ? bist_addr : raddr;
  assign macro_wen = bist_en ? bist_wr : we;
  assign macro_waddr = bist_en ? bist_addr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;
  assign macro_wmask = bist_en ? '1 : wmask;

  // Run both ports from the block clock
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
