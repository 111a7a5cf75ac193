// Top scan shift testbench
module melodica_nr_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import melodica_pkg::*;

  // clk only, since the block makes the phases and replaces aclk in test mode
  logic clk = 1'b0;

  always #0.4715 clk = ~clk;

  // test access
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  shift_checker #(
    .CHAINS(SCAN_CHAINS)
  ) u_checker (
    .clk(clk),
    .scan_out(scan_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in)
  );

  // Hold every functional input still, and both resets high as the tester protocol asks
  melodica_nr u_top (
    .clk(clk),
    .aclk(1'b0),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0)
  );

endmodule
