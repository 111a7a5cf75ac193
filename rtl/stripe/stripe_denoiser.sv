// Stripe denoiser partition
module stripe_denoiser
  import melodica_pkg::*;
#(
  parameter int HIDDEN_CHANNELS = melodica_pkg::HIDDEN_CHANNELS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  // row slots
  input  logic                        slot_start,
  input  logic                        slot_row,
  input  logic                        slot_first,
  input  logic                        slot_last,
  input  logic [TAG_BITS-1:0]         slot_tag,
  input  logic                        slot_bank,
  input  logic [6:0]                  slot_noise,

  // pixels in and out
  input  logic                        in_valid,
  input  logic [PIXEL_BITS-1:0]       in_data,
  output logic                        out_valid,
  output logic [PIXEL_BITS-1:0]       out_data,
  output logic                        out_row_start,
  output logic                        out_frame_first,
  output logic                        out_frame_last,
  output logic [TAG_BITS-1:0]         out_tag,

  // weight broadcast
  input  logic                        wgt_req,
  input  logic [5:0]                  wgt_addr,
  input  logic [255:0]                wgt_data,
  output logic                        wgt_ack,

  // memory BIST
  input  logic                        mbist_start,
  output logic                        mbist_done,
  output logic                        mbist_fail
);

  // Check only after a reset taken outside test mode: simulation starts registers at random values,
  // and at power-up the top's reset stages can pass the partition a reset of one to three edges over a
  // random state before the pin's reset arrives, while the logic that drives its inputs may still be
  // out of reset. The interface's reset is at least eight edges long, so the checks arm at the fifth
  // edge in a row that samples the reset. A scan session leaves state and inputs arbitrary until the
  // next functional reset. Synthesis drops the checks, and these registers with them
  localparam logic [2:0] ARM_EDGES = 3'd4;

  logic       checks_armed = 1'b0;
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      checks_armed <= 1'b0;
      reset_edges <= 3'd0;
    end else if (!rst_n) begin
      if (reset_edges == ARM_EDGES) begin
        checks_armed <= 1'b1;
      end else begin
        reset_edges <= reset_edges + 3'd1;
      end
    end else begin
      reset_edges <= 3'd0;
    end
  end

  // Chains are inserted after synthesis.
  assign scan_out = '0;

  // slot and input

  logic                  slot_begin;
  logic                  row_active;
  logic                  row_frame_first;
  logic                  row_frame_last;
  logic [TAG_BITS-1:0]   row_tag;
  logic                  row_bank;
  logic [6:0]            row_noise;
  logic                  pixel_valid;
  logic [PIXEL_BITS-1:0] pixel_data;
  logic                  pixel_first;
  logic [1:0]            phase;

  stripe_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_bank(slot_bank),
    .slot_noise(slot_noise),
    .in_valid(in_valid),
    .in_data(in_data),
    .slot_begin(slot_begin),
    .row_active(row_active),
    .row_frame_first(row_frame_first),
    .row_frame_last(row_frame_last),
    .row_tag(row_tag),
    .row_bank(row_bank),
    .row_noise(row_noise),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_index(),
    .pixel_first(pixel_first),
    .pixel_last(),
    .phase(phase)
  );

  // schedule

  logic                forward1_start;
  logic                forward1_produce;
  logic                forward1_final_even;
  logic                forward1_final_odd;
  logic                forward1_store_even;
  logic                forward1_store_odd;
  logic                forward1_first;
  logic                release_begin;
  logic                release_before;
  logic                release_before_first;
  logic                release_before_bottom_detail;
  logic                release_last;
  logic                release_last_detail;
  logic                release_bank;
  logic [6:0]          release_noise;
  logic                forward2_start;
  logic                forward2_produce;
  logic                forward2_final_even;
  logic                forward2_final_odd;
  logic                forward2_store_even;
  logic                forward2_store_odd;
  logic                forward2_first;
  logic                shrink2;
  logic                shrink2_first;
  logic                shrink2_detail;
  logic                shrink2_bottom_smooth;
  logic                shrink2_bottom_detail;
  logic                shrink2_bank;
  logic [6:0]          shrink2_noise;
  logic                inverse2_start;
  logic                inverse2_step;
  logic                inverse2_first;
  logic                inverse2_final_odd;
  logic                inverse2_phantom;
  logic                inverse2_rerun;
  logic                inverse1_prefetch;
  logic                inverse1_start;
  logic                inverse1_step;
  logic                inverse1_first;
  logic                inverse1_final_odd;
  logic                inverse1_phantom;
  logic                inverse1_rerun;
  logic                output_frame_first;
  logic                output_frame_last;
  logic [TAG_BITS-1:0] output_tag;
  logic                group_done;
  logic [1:0]          bank_in_use;

  stripe_schedule u_schedule (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .slot_begin(slot_begin),
    .row_active(row_active),
    .row_frame_first(row_frame_first),
    .row_frame_last(row_frame_last),
    .row_tag(row_tag),
    .row_bank(row_bank),
    .row_noise(row_noise),
    .forward1_start(forward1_start),
    .forward1_produce(forward1_produce),
    .forward1_final_even(forward1_final_even),
    .forward1_final_odd(forward1_final_odd),
    .forward1_store_even(forward1_store_even),
    .forward1_store_odd(forward1_store_odd),
    .forward1_first(forward1_first),
    .release_begin(release_begin),
    .release_before(release_before),
    .release_before_first(release_before_first),
    .release_before_bottom_detail(release_before_bottom_detail),
    .release_last(release_last),
    .release_last_detail(release_last_detail),
    .release_bank(release_bank),
    .release_noise(release_noise),
    .forward2_start(forward2_start),
    .forward2_produce(forward2_produce),
    .forward2_final_even(forward2_final_even),
    .forward2_final_odd(forward2_final_odd),
    .forward2_store_even(forward2_store_even),
    .forward2_store_odd(forward2_store_odd),
    .forward2_first(forward2_first),
    .shrink2(shrink2),
    .shrink2_first(shrink2_first),
    .shrink2_detail(shrink2_detail),
    .shrink2_bottom_smooth(shrink2_bottom_smooth),
    .shrink2_bottom_detail(shrink2_bottom_detail),
    .shrink2_bank(shrink2_bank),
    .shrink2_noise(shrink2_noise),
    .inverse2_start(inverse2_start),
    .inverse2_step(inverse2_step),
    .inverse2_first(inverse2_first),
    .inverse2_final_odd(inverse2_final_odd),
    .inverse2_phantom(inverse2_phantom),
    .inverse2_rerun(inverse2_rerun),
    .inverse1_prefetch(inverse1_prefetch),
    .inverse1_start(inverse1_start),
    .inverse1_step(inverse1_step),
    .inverse1_first(inverse1_first),
    .inverse1_final_odd(inverse1_final_odd),
    .inverse1_phantom(inverse1_phantom),
    .inverse1_rerun(inverse1_rerun),
    .output_frame_first(output_frame_first),
    .output_frame_last(output_frame_last),
    .output_tag(output_tag),
    .group_done(group_done),
    .bank_in_use(bank_in_use)
  );

  // BIST

  logic [15:0]           bist_en;
  logic [15:0]           bist_ce;
  logic [15:0]           bist_we;
  logic [15:0][7:0]      bist_addr;
  logic [15:0][63:0]     bist_wdata;
  logic [15:0][63:0]     bist_rdata;
  logic                  weight_bist_en;
  logic                  weight_bist_ce;
  logic                  weight_bist_we;
  logic [5:0]            weight_bist_addr;
  logic [255:0]          weight_bist_wdata;
  logic [255:0]          weight_bist_rdata;

  // Register the start at the port, because it reaches every copy of the BIST controls
  logic                  bist_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= mbist_start;
    end
  end

  // Give each macro its own copy of the BIST controls
  mbist_engine #(
    .DATA_MACROS(16),
    .DATA_COPIES(16)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_start(bist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .bist_en(bist_en),
    .data_ce(bist_ce),
    .data_we(bist_we),
    .data_addr(bist_addr),
    .data_wdata(bist_wdata),
    .data_rdata(bist_rdata),
    .weight_en(weight_bist_en),
    .weight_ce(weight_bist_ce),
    .weight_we(weight_bist_we),
    .weight_addr(weight_bist_addr),
    .weight_wdata(weight_bist_wdata),
    .weight_rdata(weight_bist_rdata)
  );

  // level-1 forward

  logic               row1_valid;
  logic signed [13:0] row1_smooth;
  logic signed [12:0] row1_detail;
  logic signed [13:0] held1_smooth;
  logic signed [12:0] held1_detail;

  lift_row_forward #(
    .SAMPLES(STRIPE_SAMPLES),
    .IN_BITS(PIXEL_BITS),
    .IN_SIGNED(1'b0)
  ) u_row_forward1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(pixel_valid),
    .in_data(pixel_data),
    .in_first(pixel_first),
    .out_valid(row1_valid),
    .out_smooth(row1_smooth),
    .out_detail(row1_detail),
    .out_index(),
    .out_first(),
    .out_last()
  );

  // Hold each pair until the column pass takes it.
  always_ff @(posedge clk) begin
    if (row1_valid) begin
      held1_smooth <= row1_smooth;
      held1_detail <= row1_detail;
    end
  end

  logic               state1_ce;
  logic               state1_we;
  logic [8:0]         state1_address;
  logic [63:0]        state1_wdata;
  logic [63:0]        state1_rdata;
  logic [1:0][63:0]   state1_macro_rdata;
  logic               state1_high;
  logic signed [13:0] previous1_lh;
  logic signed [13:0] previous1_hh;
  logic               column1_valid;
  logic               column1_detail_valid;
  logic [8:0]         column1_index;
  logic signed [13:0] column1_ll;
  logic signed [13:0] column1_lh;
  logic signed [13:0] column1_hl;
  logic signed [13:0] column1_hh;

  lift_column_forward #(
    .PAIRS(496),
    .PERIOD(8),
    .LOW_BITS(14),
    .HIGH_BITS(13),
    .LOW_SMOOTH_BITS(14),
    .LOW_DETAIL_BITS(14),
    .HIGH_SMOOTH_BITS(14),
    .HIGH_DETAIL_BITS(14),
    .EXTRA_BITS(0)
  ) u_column_forward1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pass_start(forward1_start),
    .pass_produce(forward1_produce),
    .pass_final_even(forward1_final_even),
    .pass_final_odd(forward1_final_odd),
    .pass_store_even(forward1_store_even),
    .pass_store_odd(forward1_store_odd),
    .pass_first(forward1_first),
    .row_low(held1_smooth),
    .row_high(held1_detail),
    .previous_low(previous1_lh),
    .previous_high(previous1_hh),
    .state_ce(state1_ce),
    .state_we(state1_we),
    .state_address(state1_address),
    .state_wdata(state1_wdata),
    .state_rdata(state1_rdata),
    .extra_read(),
    .extra_write(1'b0),
    .out_valid(column1_valid),
    .out_detail_valid(column1_detail_valid),
    .out_index(column1_index),
    .out_low_smooth(column1_ll),
    .out_low_detail(column1_lh),
    .out_high_smooth(column1_hl),
    .out_high_detail(column1_hh)
  );

  // level-1 column state: pairs 0 to 255 in macro 0, the rest in macro 1
  for (genvar part = 0; part < 2; part++) begin : g_state1
    sram_256x64 u_store (
      .clk(clk),
      .test_mode(test_mode),
      .ce(state1_ce && state1_address[8] == 1'(part)),
      .we(state1_we),
      .addr(state1_address[7:0]),
      .wdata(state1_wdata),
      .rdata(state1_macro_rdata[part]),
      .bist_en(bist_en[part]),
      .bist_ce(bist_ce[part]),
      .bist_we(bist_we[part]),
      .bist_addr(bist_addr[part]),
      .bist_wdata(bist_wdata[part])
    );
  end

  always_ff @(posedge clk) begin
    state1_high <= state1_address[8];
  end

  assign state1_rdata = state1_macro_rdata[state1_high];

  // detail delay

  logic [9:0]         pointer_smooth;
  logic [9:0]         pointer_detail;
  logic [6:0]         written_smooth;
  logic [6:0]         written_detail;
  logic               ring_read;
  logic [9:0]         ring_read_smooth;
  logic [9:0]         ring_read_detail;
  logic [2:0][55:0]   ring_rdata;
  logic [2:0]         ring_write;
  logic [2:0][9:0]    ring_write_address;
  logic [2:0][55:0]   ring_wdata;
  logic signed [13:0] inverse1_hl;
  logic signed [13:0] inverse1_lh;
  logic signed [13:0] inverse1_hh;
  logic signed [13:0] inverse1_previous_lh;
  logic signed [13:0] inverse1_previous_hh;
  logic [8:0][63:0]   delay_bist_rdata;
  logic               forward1_needs_previous;

  assign forward1_needs_previous = (forward1_produce && !forward1_first) || forward1_final_even || forward1_final_odd;

  detail_delay u_detail_delay (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .phase(phase),
    .forward_start(forward1_start),
    .forward_needs_previous(forward1_needs_previous),
    .forward_launch(state1_ce && !state1_we),
    .forward_pair(state1_address),
    .forward_valid(column1_valid),
    .forward_detail_valid(column1_detail_valid),
    .forward_index(column1_index),
    .forward_lh(column1_lh),
    .forward_hl(column1_hl),
    .forward_hh(column1_hh),
    .previous_lh(previous1_lh),
    .previous_hh(previous1_hh),
    .pointer_smooth(pointer_smooth),
    .pointer_detail(pointer_detail),
    .written_smooth(written_smooth),
    .written_detail(written_detail),
    .shrink_read(ring_read),
    .shrink_read_smooth(ring_read_smooth),
    .shrink_read_detail(ring_read_detail),
    .shrink_rdata(ring_rdata),
    .shrink_write(ring_write),
    .shrink_write_address(ring_write_address),
    .shrink_wdata(ring_wdata),
    .inverse_prefetch(inverse1_prefetch),
    .inverse_step(inverse1_step),
    .inverse_first(inverse1_first),
    .inverse_final_odd(inverse1_final_odd),
    .inverse_phantom(inverse1_phantom),
    .inverse_hl(inverse1_hl),
    .inverse_lh(inverse1_lh),
    .inverse_hh(inverse1_hh),
    .inverse_previous_lh(inverse1_previous_lh),
    .inverse_previous_hh(inverse1_previous_hh),
    .bist_en(bist_en[15:7]),
    .bist_ce(bist_ce[15:7]),
    .bist_we(bist_we[15:7]),
    .bist_addr(bist_addr[15:7]),
    .bist_wdata(bist_wdata[15:7]),
    .bist_rdata(delay_bist_rdata)
  );

  // level-2 forward

  logic               row2_valid;
  logic signed [14:0] row2_smooth;
  logic signed [14:0] row2_detail;
  logic signed [13:0] held2_smooth;
  logic signed [13:0] held2_detail;

  lift_row_forward #(
    .SAMPLES(496),
    .IN_BITS(14),
    .IN_SIGNED(1'b1)
  ) u_row_forward2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(column1_valid),
    .in_data(column1_ll),
    .in_first(column1_index == '0),
    .out_valid(row2_valid),
    .out_smooth(row2_smooth),
    .out_detail(row2_detail),
    .out_index(),
    .out_first(),
    .out_last()
  );

  // L2 and H2 fit 14 bits, as the width bounds prove.
  always_ff @(posedge clk) begin
    if (row2_valid) begin
      held2_smooth <= row2_smooth[13:0];
      held2_detail <= row2_detail[13:0];
    end
  end

  logic               state2_ce;
  logic               state2_we;
  logic [7:0]         state2_address;
  logic [63:0]        state2_wdata;
  logic [63:0]        state2_rdata;
  logic [7:0]         copy2_hh_read;
  logic [7:0]         copy2_hh_write;
  logic               column2_valid;
  logic [7:0]         column2_index;
  logic signed [13:0] column2_ll;
  logic signed [14:0] column2_lh;
  logic signed [14:0] column2_hl;
  logic signed [14:0] column2_hh;
  logic [63:0]        raw2_rdata;
  logic [63:0]        raw2_word;
  logic               raw2_due;

  lift_column_forward #(
    .PAIRS(248),
    .PERIOD(16),
    .LOW_BITS(14),
    .HIGH_BITS(14),
    .LOW_SMOOTH_BITS(14),
    .LOW_DETAIL_BITS(15),
    .HIGH_SMOOTH_BITS(15),
    .HIGH_DETAIL_BITS(15),
    .EXTRA_BITS(8)
  ) u_column_forward2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pass_start(forward2_start),
    .pass_produce(forward2_produce),
    .pass_final_even(forward2_final_even),
    .pass_final_odd(forward2_final_odd),
    .pass_store_even(forward2_store_even),
    .pass_store_odd(forward2_store_odd),
    .pass_first(forward2_first),
    .row_low(held2_smooth),
    .row_high(held2_detail),
    .previous_low(raw2_word[28:14]),
    .previous_high(raw2_word[58:44]),
    .state_ce(state2_ce),
    .state_we(state2_we),
    .state_address(state2_address),
    .state_wdata(state2_wdata),
    .state_rdata(state2_rdata),
    .extra_read(copy2_hh_read),
    .extra_write(copy2_hh_write),
    .out_valid(column2_valid),
    .out_detail_valid(),
    .out_index(column2_index),
    .out_low_smooth(column2_ll),
    .out_low_detail(column2_lh),
    .out_high_smooth(column2_hl),
    .out_high_detail(column2_hh)
  );

  sram_256x64 u_store2 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(state2_ce),
    .we(state2_we),
    .addr(state2_address),
    .wdata(state2_wdata),
    .rdata(state2_rdata),
    .bist_en(bist_en[2]),
    .bist_ce(bist_ce[2]),
    .bist_we(bist_we[2]),
    .bist_addr(bist_addr[2]),
    .bist_wdata(bist_wdata[2])
  );

  // raw level-2 row: read with the state word, and replaced by the produced row six cycles later
  logic        raw2_read;
  logic        raw2_write;
  logic [7:0]  raw2_address;
  logic [63:0] raw2_wdata;

  assign raw2_read = state2_ce && !state2_we;
  assign raw2_write = column2_valid;
  assign raw2_address = raw2_write ? column2_index : state2_address;
  assign raw2_wdata = {5'd0, column2_hh, column2_hl, column2_lh, column2_ll};

  sram_256x64 u_store3 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(raw2_read || raw2_write),
    .we(raw2_write),
    .addr(raw2_address),
    .wdata(raw2_wdata),
    .rdata(raw2_rdata),
    .bist_en(bist_en[3]),
    .bist_ce(bist_ce[3]),
    .bist_we(bist_we[3]),
    .bist_addr(bist_addr[3]),
    .bist_wdata(bist_wdata[3])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw2_due <= 1'b0;
    end else begin
      raw2_due <= raw2_read;
    end
  end

  always_ff @(posedge clk) begin
    if (raw2_due) begin
      raw2_word <= raw2_rdata;
    end
  end

  // shrink

  logic               copy_ce;
  logic               copy_we;
  logic [7:0]         copy_address;
  logic [63:0]        copy_wdata;
  logic [63:0]        copy_rdata;
  logic               engine_start;
  logic [71:0]        engine_window;
  logic signed [15:0] engine_coef;
  logic [2:0]         engine_subband;
  logic               engine_bank;
  logic [6:0]         engine_noise;
  logic [15:0]        engine_tag;
  logic               result_valid;
  logic signed [15:0] result_coef;
  logic [15:0]        result_tag;
  logic signed [13:0] inverse2_ll;
  logic signed [14:0] inverse2_lh;
  logic signed [14:0] inverse2_hl;
  logic signed [14:0] inverse2_hh;

  shrink_scheduler u_shrink (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .phase(phase),
    .pass2_start(forward2_start),
    .pass2_shrink(shrink2),
    .pass2_first(shrink2_first),
    .pass2_detail(shrink2_detail),
    .pass2_bottom_smooth(shrink2_bottom_smooth),
    .pass2_bottom_detail(shrink2_bottom_detail),
    .pass2_bank(shrink2_bank),
    .pass2_noise(shrink2_noise),
    .raw2_word(raw2_word),
    .new2_low_detail(column2_lh),
    .new2_high_smooth(column2_hl),
    .new2_high_detail(column2_hh),
    .copy2_hh_read(copy2_hh_read),
    .copy2_hh_write(copy2_hh_write),
    .inverse2_start(inverse2_start),
    .inverse2_step(inverse2_step),
    .inverse2_ll(inverse2_ll),
    .inverse2_lh(inverse2_lh),
    .inverse2_hl(inverse2_hl),
    .inverse2_hh(inverse2_hh),
    .release_begin(release_begin),
    .release_before(release_before),
    .release_before_first(release_before_first),
    .release_before_bottom_detail(release_before_bottom_detail),
    .release_last(release_last),
    .release_last_detail(release_last_detail),
    .release_bank(release_bank),
    .release_noise(release_noise),
    .group_done(group_done),
    .pointer_smooth(pointer_smooth),
    .pointer_detail(pointer_detail),
    .written_smooth(written_smooth),
    .written_detail(written_detail),
    .ring_read(ring_read),
    .ring_read_smooth(ring_read_smooth),
    .ring_read_detail(ring_read_detail),
    .ring_rdata(ring_rdata),
    .ring_write(ring_write),
    .ring_write_address(ring_write_address),
    .ring_wdata(ring_wdata),
    .copy_ce(copy_ce),
    .copy_we(copy_we),
    .copy_address(copy_address),
    .copy_wdata(copy_wdata),
    .copy_rdata(copy_rdata),
    .start(engine_start),
    .start_window(engine_window),
    .start_coef(engine_coef),
    .start_subband(engine_subband),
    .start_bank(engine_bank),
    .start_noise(engine_noise),
    .start_tag(engine_tag),
    .result_valid(result_valid),
    .result_coef(result_coef),
    .result_tag(result_tag)
  );

  logic         weight_read;
  logic [5:0]   weight_address;
  logic [255:0] weight_word;

  shrink_engine #(
    .HIDDEN_CHANNELS(HIDDEN_CHANNELS),
    .TAG_WIDTH(16)
  ) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(engine_start),
    .start_window(engine_window),
    .start_coef(engine_coef),
    .start_subband(engine_subband),
    .start_bank(engine_bank),
    .start_noise(engine_noise),
    .start_tag(engine_tag),
    .weight_read(weight_read),
    .weight_address(weight_address),
    .weight_word(weight_word),
    .result_valid(result_valid),
    .result_coef(result_coef),
    .result_tag(result_tag)
  );

  weight_store u_weights (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .read_enable(weight_read),
    .read_address(weight_address),
    .read_data(weight_word),
    .wgt_req(wgt_req),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .wgt_ack(wgt_ack),
    .bank_in_use(bank_in_use),
    .commit_pending(),
    .bist_en(weight_bist_en),
    .bist_ce(weight_bist_ce),
    .bist_we(weight_bist_we),
    .bist_addr(weight_bist_addr),
    .bist_wdata(weight_bist_wdata),
    .bist_rdata(weight_bist_rdata)
  );

  // level-2 inverse

  logic               inverse2_ce;
  logic               inverse2_we;
  logic [7:0]         inverse2_address;
  logic [63:0]        inverse2_wdata;
  logic [63:0]        inverse2_rdata;
  logic               rebuilt2_valid;
  logic               rebuilt2_first;
  logic signed [14:0] rebuilt2_low;
  logic signed [15:0] rebuilt2_high;
  logic               level1_ce;
  logic               level1_we;
  logic [7:0]         level1_address;
  logic [63:0]        level1_wdata;
  logic [63:0]        level1_rdata;
  logic [2:0][63:0]   window_bist_rdata;

  lift_column_inverse #(
    .PAIRS(248),
    .PERIOD(16),
    .PAIRS_PER_WORD(1),
    .STORE_DETAIL(1'b1),
    .SMOOTH_LOW_BITS(14),
    .SMOOTH_HIGH_BITS(15),
    .DETAIL_LOW_BITS(15),
    .DETAIL_HIGH_BITS(15),
    .KEPT_LOW_BITS(15),
    .KEPT_HIGH_BITS(15),
    .OUT_LOW_BITS(15),
    .OUT_HIGH_BITS(16)
  ) u_column_inverse2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pass_start(inverse2_start),
    .pass_step(inverse2_step),
    .pass_first(inverse2_first),
    .pass_final_odd(inverse2_final_odd),
    .pass_phantom(inverse2_phantom),
    .pass_rerun(inverse2_rerun),
    .smooth_low(inverse2_ll),
    .smooth_high(inverse2_hl),
    .detail_low(inverse2_lh),
    .detail_high(inverse2_hh),
    .previous_low('0),
    .previous_high('0),
    .state_ce(inverse2_ce),
    .state_we(inverse2_we),
    .state_address(inverse2_address),
    .state_wdata(inverse2_wdata),
    .state_rdata(inverse2_rdata),
    .input_valid(),
    .input_pair(),
    .out_valid(rebuilt2_valid),
    .out_first(rebuilt2_first),
    .out_index(),
    .out_low(rebuilt2_low),
    .out_high(rebuilt2_high)
  );

  window_rows u_window_rows (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .phase(phase),
    .copy_ce(copy_ce),
    .copy_we(copy_we),
    .copy_address(copy_address),
    .copy_wdata(copy_wdata),
    .copy_rdata(copy_rdata),
    .level2_ce(inverse2_ce),
    .level2_we(inverse2_we),
    .level2_address(inverse2_address),
    .level2_wdata(inverse2_wdata),
    .level2_rdata(inverse2_rdata),
    .level1_ce(level1_ce),
    .level1_we(level1_we),
    .level1_address(level1_address),
    .level1_wdata(level1_wdata),
    .level1_rdata(level1_rdata),
    .bist_en(bist_en[6:4]),
    .bist_ce(bist_ce[6:4]),
    .bist_we(bist_we[6:4]),
    .bist_addr(bist_addr[6:4]),
    .bist_wdata(bist_wdata[6:4]),
    .bist_rdata(window_bist_rdata)
  );

  // LL1' from the level-2 row inverse
  logic               ll1_valid;
  logic signed [16:0] ll1_data;
  logic [8:0]         ll1_index;
  logic signed [16:0] ll1_even;
  logic signed [16:0] ll1_odd;

  lift_row_inverse #(
    .SAMPLES(496),
    .SMOOTH_BITS(15),
    .DETAIL_BITS(16)
  ) u_row_inverse2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(rebuilt2_valid),
    .in_smooth(rebuilt2_low),
    .in_detail(rebuilt2_high),
    .in_first(rebuilt2_first),
    .out_valid(ll1_valid),
    .out_data(ll1_data),
    .out_index(ll1_index),
    .out_first(),
    .out_last()
  );

  // Keep the last even and odd sample, because the level-1 inverse takes them in a different rhythm.
  always_ff @(posedge clk) begin
    if (ll1_valid && !ll1_index[0]) begin
      ll1_even <= ll1_data;
    end
    if (ll1_valid && ll1_index[0]) begin
      ll1_odd <= ll1_data;
    end
  end

  // level-1 inverse and output

  logic [8:0]         inverse1_input_pair;
  logic               rebuilt1_valid;
  logic               rebuilt1_first;
  logic signed [16:0] rebuilt1_low;
  logic signed [14:0] rebuilt1_high;

  lift_column_inverse #(
    .PAIRS(496),
    .PERIOD(8),
    .PAIRS_PER_WORD(2),
    .STORE_DETAIL(1'b0),
    .SMOOTH_LOW_BITS(17),
    .SMOOTH_HIGH_BITS(14),
    .DETAIL_LOW_BITS(14),
    .DETAIL_HIGH_BITS(14),
    .KEPT_LOW_BITS(17),
    .KEPT_HIGH_BITS(15),
    .OUT_LOW_BITS(17),
    .OUT_HIGH_BITS(15)
  ) u_column_inverse1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pass_start(inverse1_start),
    .pass_step(inverse1_step),
    .pass_first(inverse1_first),
    .pass_final_odd(inverse1_final_odd),
    .pass_phantom(inverse1_phantom),
    .pass_rerun(inverse1_rerun),
    .smooth_low(inverse1_input_pair[0] ? ll1_odd : ll1_even),
    .smooth_high(inverse1_hl),
    .detail_low(inverse1_lh),
    .detail_high(inverse1_hh),
    .previous_low(inverse1_previous_lh),
    .previous_high(inverse1_previous_hh),
    .state_ce(level1_ce),
    .state_we(level1_we),
    .state_address(level1_address),
    .state_wdata(level1_wdata),
    .state_rdata(level1_rdata),
    .input_valid(),
    .input_pair(inverse1_input_pair),
    .out_valid(rebuilt1_valid),
    .out_first(rebuilt1_first),
    .out_index(),
    .out_low(rebuilt1_low),
    .out_high(rebuilt1_high)
  );

  logic               sample_valid;
  logic signed [17:0] sample_data;
  logic [9:0]         sample_index;
  logic               sample_first;

  lift_row_inverse #(
    .SAMPLES(STRIPE_SAMPLES),
    .SMOOTH_BITS(17),
    .DETAIL_BITS(15)
  ) u_row_inverse1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(rebuilt1_valid),
    .in_smooth(rebuilt1_low),
    .in_detail(rebuilt1_high),
    .in_first(rebuilt1_first),
    .out_valid(sample_valid),
    .out_data(sample_data),
    .out_index(sample_index),
    .out_first(sample_first),
    .out_last()
  );

  stripe_output #(
    .SAMPLES(STRIPE_SAMPLES),
    .IN_BITS(18)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(sample_valid),
    .in_data(sample_data),
    .in_index(sample_index),
    .in_first(sample_first),
    .in_frame_first(output_frame_first),
    .in_frame_last(output_frame_last),
    .in_tag(output_tag),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_row_start(out_row_start),
    .out_frame_first(out_frame_first),
    .out_frame_last(out_frame_last),
    .out_tag(out_tag)
  );

  // BIST read data in macro order: row buffers 0 to 3, window rows 4 to 6, detail delay 7 to 15
  assign bist_rdata = {delay_bist_rdata, window_bist_rdata, raw2_rdata, state2_rdata, state1_macro_rdata[1], state1_macro_rdata[0]};

  // check the phase of the first slot cycle and the LL1' rhythm
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(slot_begin && phase != 2'd0))
        else $error("stripe_denoiser: slot_start outside local phase 0");
      assert (!(state1_ce && phase != (state1_we ? 2'd2 : 2'd0)))
        else $error("stripe_denoiser: level-1 state access in phase %0d", phase);
      assert (!(state1_ce && state1_address > 9'd495))
        else $error("stripe_denoiser: level-1 state address %0d out of range", state1_address);
      assert (!(state2_ce && phase != (state2_we ? 2'd2 : 2'd0)))
        else $error("stripe_denoiser: level-2 state access in phase %0d", phase);
      assert (!((raw2_read || raw2_write) && raw2_address > 8'd247))
        else $error("stripe_denoiser: level-2 raw address %0d out of range", raw2_address);
      assert (!(raw2_read && raw2_write))
        else $error("stripe_denoiser: level-2 raw read and write in one cycle");
      assert (!(raw2_write && phase != 2'd2))
        else $error("stripe_denoiser: level-2 raw write in phase %0d", phase);
    end
  end

endmodule
