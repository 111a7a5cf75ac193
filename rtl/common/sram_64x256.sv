// Single-port SRAM 64x256 with BIST port
module sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,

  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  // BIST port
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         macro_clk;

  // Select the BIST port; hold chip select low in test mode, BIST included,
  // so that scan data on the BIST registers never clocks a macro in shift
  assign macro_ce = ~test_mode & (bist_en ? bist_ce : ce);
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  // Stop the macro clock in cycles without access
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(macro_ce),
    .test_enable(1'b0),
    .gated_clk(macro_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(macro_clk),
    .ce_in(macro_ce)
  );

endmodule
