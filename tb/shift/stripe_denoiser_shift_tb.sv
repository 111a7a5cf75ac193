// Partition scan shift testbench
module stripe_denoiser_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import melodica_pkg::*;

  // shift clock straight into the partition
  logic clk = 1'b0;

  always #1.886 clk = ~clk;

  // test access
  logic                        test_mode;
  logic                        scan_en;
  logic [PART_SCAN_CHAINS-1:0] scan_in;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  shift_checker #(
    .CHAINS(PART_SCAN_CHAINS)
  ) u_checker (
    .clk(clk),
    .scan_out(scan_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in)
  );

  // Hold every functional input still, and reset high as the tester protocol asks
  stripe_denoiser u_stripe (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slot_start(1'b0),
    .slot_row(1'b0),
    .slot_first(1'b0),
    .slot_last(1'b0),
    .slot_tag('0),
    .slot_bank(1'b0),
    .slot_noise('0),
    .in_valid(1'b0),
    .in_data('0),
    .out_valid(),
    .out_data(),
    .out_row_start(),
    .out_frame_first(),
    .out_frame_last(),
    .out_tag(),
    .wgt_req(1'b0),
    .wgt_addr('0),
    .wgt_data('0),
    .wgt_ack(),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail()
  );

endmodule
