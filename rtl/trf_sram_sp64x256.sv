// Descriptor and fetch-state SRAM wrapper

module trf_sram_sp64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_en,
  input  logic         bist_rd,
  input  logic         bist_wr,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  // Select the test port
  assign macro_ce = bist_en ? (bist_rd | bist_wr) : ce;
  assign macro_we = bist_en ? bist_wr : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
