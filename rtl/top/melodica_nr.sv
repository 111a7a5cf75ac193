// Melodica-NR top level
module melodica_nr
  import melodica_pkg::*;
(
  // clocks and resets
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   rst_n,
  input  logic                   aresetn,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // pixel input, west
  input  logic [PIXEL_BITS-1:0]  s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tlast,

  // pixel output, east
  output logic [PIXEL_BITS-1:0]  m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tuser,
  output logic                   m_axis_tlast,

  // registers, south
  input  logic [7:0]             s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [7:0]             s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready
);

  localparam int TAGS = 1 << TAG_BITS;

  // clocks and resets
  logic                                 top_clock;
  logic                                 register_clock;
  logic [STRIPES-1:0]                   stripe_clock;
  logic [STRIPES-1:0]                   stripe_clocked;
  logic [STRIPES-1:0]                   stripe_scan_en;
  logic [1:0]                           beat;
  logic                                 reset_n;
  logic [STRIPES-1:0]                   stripe_reset_n;
  logic                                 reset_active;
  logic                                 port_enable;
  logic                                 gate_force;
  logic [STRIPES-1:0]                   slot_clock;
  logic [STRIPES-1:0]                   weight_clock;
  logic [STRIPES-1:0]                   mbist_clock;

  // registers
  logic [11:0]                          setting_width;
  logic [11:0]                          setting_height;
  logic [6:0]                           setting_noise;
  logic                                 control_request;
  logic                                 control_enable;
  logic                                 control_apply;
  logic                                 control_mbist;
  logic                                 control_ack;
  logic                                 weight_request;
  logic [4:0]                           weight_word;
  logic [255:0]                         weight_data;
  logic                                 weight_ack;
  logic                                 weight_pending;
  logic                                 enable;
  logic                                 active_bank;
  logic [1:0]                           bank_valid;
  logic                                 apply_pending;
  logic                                 frame_bank;
  logic                                 hold;
  logic [4:0]                           error_toggle;

  // memory BIST
  logic                                 mbist_request;
  logic                                 mbist_busy;
  logic                                 mbist_done_all;
  logic                                 mbist_failed;
  logic [7:0]                           mbist_fail_bits;
  logic                                 mbist_finish;
  logic                                 bist_en;
  logic                                 bist_ce;
  logic                                 bist_we;
  logic [7:0]                           bist_addr;
  logic [255:0]                         bist_wdata;
  logic [1:0][255:0]                    input_rdata;
  logic [1:0][255:0]                    output_rdata;

  // frames and rows
  logic                                 start_allowed;
  logic                                 frame_start;
  logic                                 frame_open;
  logic                                 tag_busy;
  logic                                 frame_busy;
  logic                                 pipeline_idle;
  logic                                 write_valid;
  logic [PIXEL_BITS-1:0]                write_data;
  logic [11:0]                          write_column;
  logic                                 write_row_end;
  logic                                 write_half;
  logic                                 row_done;
  logic                                 row_done_half;
  logic                                 row_done_first;
  logic                                 row_done_last;
  logic [1:0]                           input_half_free;
  logic [1:0]                           output_half_free;
  logic [STRIPES-1:0]                   stripe_row_finished;
  logic [STRIPES-1:0][TAG_BITS-1:0]     stripe_row_tag;
  logic [STRIPES-1:0]                   stripe_row_frame_last;
  logic                                 frame_sent;
  logic [TAGS-1:0][11:0]                tag_width;
  logic [TAGS-1:0][STRIPES-1:0]         tag_stripes;
  logic [2*STRIPES-1:0]                 bank_busy;

  // slots
  logic                                 slot_running;
  logic [11:0]                          slot_cycle;
  logic                                 slot_read_half;
  logic [11:0]                          slot_width;
  logic                                 slot_out_half;
  logic [STRIPES-1:0]                   slot_start;
  logic [STRIPES-1:0]                   slot_row;
  logic                                 slot_first;
  logic                                 slot_last;
  logic [TAG_BITS-1:0]                  slot_tag;
  logic                                 slot_bank;
  logic [6:0]                           slot_noise;

  // partition ports
  logic [STRIPES-1:0]                   in_valid;
  logic [STRIPES-1:0][PIXEL_BITS-1:0]   in_data;
  logic [STRIPES-1:0]                   out_valid;
  logic [STRIPES-1:0][PIXEL_BITS-1:0]   out_data;
  logic [STRIPES-1:0]                   out_row_start;
  logic [STRIPES-1:0]                   out_frame_first;
  logic [STRIPES-1:0]                   out_frame_last;
  logic [STRIPES-1:0][TAG_BITS-1:0]     out_tag;
  logic [STRIPES-1:0]                   wgt_req;
  logic [5:0]                           wgt_addr;
  logic [255:0]                         wgt_data;
  logic [STRIPES-1:0]                   wgt_ack;
  logic [STRIPES-1:0]                   mbist_start;
  logic [STRIPES-1:0]                   mbist_done;
  logic [STRIPES-1:0]                   mbist_fail;

  // output beats
  logic [3:0]                           queue_count;
  logic                                 beat_valid;
  logic [PIXEL_BITS-1:0]                beat_data;
  logic                                 beat_user;
  logic                                 beat_last;
  logic                                 beat_frame_end;

  // Top chains are inserted later
  assign scan_out[SCAN_CHAINS-1:STRIPES*PART_SCAN_CHAINS] = '0;

  reset_control u_reset_control (
    .clk(top_clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset_n(reset_n),
    .stripe_reset_n(stripe_reset_n),
    .reset_active(reset_active),
    .port_enable(port_enable),
    .gate_force(gate_force)
  );

  clock_control u_clock_control (
    .clk(clk),
    .aclk(aclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .gate_force(gate_force),
    .slot_clock(slot_clock),
    .weight_clock(weight_clock),
    .mbist_clock(mbist_clock),
    .top_clock(top_clock),
    .register_clock(register_clock),
    .stripe_clock(stripe_clock),
    .stripe_clocked(stripe_clocked),
    .stripe_scan_en(stripe_scan_en),
    .beat(beat)
  );

  csr u_csr (
    .aclk(register_clock),
    .aresetn(aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .frame_width(setting_width),
    .frame_height(setting_height),
    .noise_level(setting_noise),
    .control_request(control_request),
    .control_enable(control_enable),
    .control_apply(control_apply),
    .control_mbist(control_mbist),
    .control_ack(control_ack),
    .weight_request(weight_request),
    .weight_word(weight_word),
    .weight_data(weight_data),
    .weight_ack(weight_ack),
    .rst_n(rst_n),
    .reset_active(reset_active),
    .enable(enable),
    .frame_busy(frame_busy),
    .hold(hold),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done_all),
    .mbist_failed(mbist_failed),
    .apply_pending(apply_pending),
    .active_bank(active_bank),
    .bank_valid(bank_valid),
    .weight_pending(weight_pending),
    .mbist_fail_bits(mbist_fail_bits),
    .error_toggle(error_toggle)
  );

  weight_broadcast u_weight_broadcast (
    .clk(top_clock),
    .reset_n(reset_n),
    .control_request(control_request),
    .control_enable(control_enable),
    .control_apply(control_apply),
    .control_mbist(control_mbist),
    .control_ack(control_ack),
    .weight_request(weight_request),
    .weight_word(weight_word),
    .weight_data(weight_data),
    .weight_ack(weight_ack),
    .weight_pending(weight_pending),
    .frame_start(frame_start),
    .enable(enable),
    .active_bank(active_bank),
    .bank_valid(bank_valid),
    .apply_pending(apply_pending),
    .frame_bank(frame_bank),
    .hold(hold),
    .mbist_busy(mbist_busy),
    .mbist_finish(mbist_finish),
    .mbist_request(mbist_request),
    .bank_busy(bank_busy),
    .stripe_clocked(stripe_clocked),
    .wgt_ack(wgt_ack),
    .wgt_req(wgt_req),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .weight_clock(weight_clock)
  );

  // Frame start conditions other than a free input half
  assign start_allowed = enable & ~hold & ~mbist_busy & ~tag_busy;

  pixel_input u_pixel_input (
    .clk(top_clock),
    .reset_n(reset_n),
    .port_enable(port_enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .setting_width(setting_width),
    .setting_height(setting_height),
    .start_allowed(start_allowed),
    .half_free(input_half_free),
    .frame_start(frame_start),
    .frame_open(frame_open),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_column(write_column),
    .write_row_end(write_row_end),
    .write_half(write_half),
    .row_done(row_done),
    .row_done_half(row_done_half),
    .row_done_first(row_done_first),
    .row_done_last(row_done_last),
    .error_toggle(error_toggle)
  );

  row_scheduler u_row_scheduler (
    .clk(top_clock),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .beat(beat),
    .frame_start(frame_start),
    .start_width(setting_width),
    .start_noise(setting_noise),
    .start_bank(frame_bank),
    .frame_open(frame_open),
    .tag_busy(tag_busy),
    .frame_busy(frame_busy),
    .idle(pipeline_idle),
    .row_done(row_done),
    .row_done_half(row_done_half),
    .row_done_first(row_done_first),
    .row_done_last(row_done_last),
    .input_half_free(input_half_free),
    .output_half_free(output_half_free),
    .stripe_row_finished(stripe_row_finished),
    .stripe_row_tag(stripe_row_tag),
    .stripe_row_frame_last(stripe_row_frame_last),
    .frame_sent(frame_sent),
    .tag_width(tag_width),
    .tag_stripes(tag_stripes),
    .slot_running(slot_running),
    .slot_cycle(slot_cycle),
    .slot_read_half(slot_read_half),
    .slot_width(slot_width),
    .slot_out_half(slot_out_half),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_bank(slot_bank),
    .slot_noise(slot_noise),
    .slot_clock(slot_clock),
    .bank_busy(bank_busy)
  );

  row_splitter u_row_splitter (
    .clk(top_clock),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_column(write_column),
    .write_row_end(write_row_end),
    .write_half(write_half),
    .slot_running(slot_running),
    .slot_cycle(slot_cycle),
    .slot_read_half(slot_read_half),
    .slot_width(slot_width),
    .slot_row(slot_row),
    .in_valid(in_valid),
    .in_data(in_data),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .buffer_rdata(input_rdata)
  );

  row_merger u_row_merger (
    .clk(top_clock),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_row_start(out_row_start),
    .out_frame_first(out_frame_first),
    .out_frame_last(out_frame_last),
    .out_tag(out_tag),
    .stripe_clocked(stripe_clocked),
    .slot_out_half(slot_out_half),
    .tag_width(tag_width),
    .tag_stripes(tag_stripes),
    .output_half_free(output_half_free),
    .stripe_row_finished(stripe_row_finished),
    .stripe_row_tag(stripe_row_tag),
    .stripe_row_frame_last(stripe_row_frame_last),
    .queue_count(queue_count),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_user(beat_user),
    .beat_last(beat_last),
    .beat_frame_end(beat_frame_end),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .buffer_rdata(output_rdata)
  );

  pixel_output u_pixel_output (
    .clk(top_clock),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .port_enable(port_enable),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_user(beat_user),
    .beat_last(beat_last),
    .beat_frame_end(beat_frame_end),
    .queue_count(queue_count),
    .frame_sent(frame_sent),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  mbist_controller u_mbist_controller (
    .clk(top_clock),
    .reset_n(reset_n),
    .mbist_request(mbist_request),
    .frame_busy(frame_busy),
    .pipeline_idle(pipeline_idle),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done_all),
    .mbist_failed(mbist_failed),
    .mbist_fail_bits(mbist_fail_bits),
    .mbist_finish(mbist_finish),
    .stripe_clocked(stripe_clocked),
    .stripe_done(mbist_done),
    .stripe_fail(mbist_fail),
    .stripe_start(mbist_start),
    .mbist_clock(mbist_clock),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .buffer_rdata({output_rdata[1], output_rdata[0], input_rdata[1], input_rdata[0]})
  );

  // Partitions, stripe 0 leftmost
  stripe_denoiser u_stripe0 (
    .clk(stripe_clock[0]),
    .rst_n(stripe_reset_n[0]),
    .test_mode(test_mode),
    .scan_en(stripe_scan_en[0]),
    .scan_in(scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .slot_start(slot_start[0]),
    .slot_row(slot_row[0]),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_bank(slot_bank),
    .slot_noise(slot_noise),
    .in_valid(in_valid[0]),
    .in_data(in_data[0]),
    .out_valid(out_valid[0]),
    .out_data(out_data[0]),
    .out_row_start(out_row_start[0]),
    .out_frame_first(out_frame_first[0]),
    .out_frame_last(out_frame_last[0]),
    .out_tag(out_tag[0]),
    .wgt_req(wgt_req[0]),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .wgt_ack(wgt_ack[0]),
    .mbist_start(mbist_start[0]),
    .mbist_done(mbist_done[0]),
    .mbist_fail(mbist_fail[0])
  );

  stripe_denoiser u_stripe1 (
    .clk(stripe_clock[1]),
    .rst_n(stripe_reset_n[1]),
    .test_mode(test_mode),
    .scan_en(stripe_scan_en[1]),
    .scan_in(scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .slot_start(slot_start[1]),
    .slot_row(slot_row[1]),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_bank(slot_bank),
    .slot_noise(slot_noise),
    .in_valid(in_valid[1]),
    .in_data(in_data[1]),
    .out_valid(out_valid[1]),
    .out_data(out_data[1]),
    .out_row_start(out_row_start[1]),
    .out_frame_first(out_frame_first[1]),
    .out_frame_last(out_frame_last[1]),
    .out_tag(out_tag[1]),
    .wgt_req(wgt_req[1]),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .wgt_ack(wgt_ack[1]),
    .mbist_start(mbist_start[1]),
    .mbist_done(mbist_done[1]),
    .mbist_fail(mbist_fail[1])
  );

  stripe_denoiser u_stripe2 (
    .clk(stripe_clock[2]),
    .rst_n(stripe_reset_n[2]),
    .test_mode(test_mode),
    .scan_en(stripe_scan_en[2]),
    .scan_in(scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .slot_start(slot_start[2]),
    .slot_row(slot_row[2]),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_bank(slot_bank),
    .slot_noise(slot_noise),
    .in_valid(in_valid[2]),
    .in_data(in_data[2]),
    .out_valid(out_valid[2]),
    .out_data(out_data[2]),
    .out_row_start(out_row_start[2]),
    .out_frame_first(out_frame_first[2]),
    .out_frame_last(out_frame_last[2]),
    .out_tag(out_tag[2]),
    .wgt_req(wgt_req[2]),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .wgt_ack(wgt_ack[2]),
    .mbist_start(mbist_start[2]),
    .mbist_done(mbist_done[2]),
    .mbist_fail(mbist_fail[2])
  );

  stripe_denoiser u_stripe3 (
    .clk(stripe_clock[3]),
    .rst_n(stripe_reset_n[3]),
    .test_mode(test_mode),
    .scan_en(stripe_scan_en[3]),
    .scan_in(scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .slot_start(slot_start[3]),
    .slot_row(slot_row[3]),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_bank(slot_bank),
    .slot_noise(slot_noise),
    .in_valid(in_valid[3]),
    .in_data(in_data[3]),
    .out_valid(out_valid[3]),
    .out_data(out_data[3]),
    .out_row_start(out_row_start[3]),
    .out_frame_first(out_frame_first[3]),
    .out_frame_last(out_frame_last[3]),
    .out_tag(out_tag[3]),
    .wgt_req(wgt_req[3]),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .wgt_ack(wgt_ack[3]),
    .mbist_start(mbist_start[3]),
    .mbist_done(mbist_done[3]),
    .mbist_fail(mbist_fail[3])
  );

endmodule
