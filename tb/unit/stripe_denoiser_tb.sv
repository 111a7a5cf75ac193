// Partition testbench on one frame
module stripe_denoiser_tb;

  import melodica_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ROWS = 32;
  localparam int SAMPLES = STRIPE_SAMPLES;
  localparam int CENTRE = STRIPE_CENTRE;
  localparam int WEIGHT_LINES = 192;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4715 clk = ~clk;

  // device under test
  logic                        slot_start = 1'b0;
  logic                        slot_row = 1'b0;
  logic                        slot_first = 1'b0;
  logic                        slot_last = 1'b0;
  logic [TAG_BITS-1:0]         slot_tag = '0;
  logic                        slot_bank = 1'b0;
  logic [6:0]                  slot_noise = '0;
  logic                        in_valid = 1'b0;
  logic [PIXEL_BITS-1:0]       in_data = '0;
  logic                        out_valid;
  logic [PIXEL_BITS-1:0]       out_data;
  logic                        out_row_start;
  logic                        out_frame_first;
  logic                        out_frame_last;
  logic [TAG_BITS-1:0]         out_tag;
  logic                        wgt_req = 1'b0;
  logic [5:0]                  wgt_addr = '0;
  logic [255:0]                wgt_data = '0;
  logic                        wgt_ack;
  logic                        mbist_start = 1'b0;
  logic                        mbist_done;
  logic                        mbist_fail;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  stripe_denoiser u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .slot_start(slot_start),
    .slot_row(slot_row),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_bank(slot_bank),
    .slot_noise(slot_noise),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_row_start(out_row_start),
    .out_frame_first(out_frame_first),
    .out_frame_last(out_frame_last),
    .out_tag(out_tag),
    .wgt_req(wgt_req),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .wgt_ack(wgt_ack),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // model values
  logic [11:0] stripe [MAX_ROWS * SAMPLES];
  logic [11:0] centre [MAX_ROWS * CENTRE];
  logic [31:0] weights [3 * WEIGHT_LINES];

  // check every output pixel against the model
  int rows;
  int noise;
  int corrupt = 0;
  int out_row = -1;
  int out_column = 0;
  int errors = 0;
  int checked = 0;
  longint cycle = 0;
  longint first_in_cycle [MAX_ROWS];
  longint first_out_cycle [MAX_ROWS];

  always @(posedge clk) begin
    int want;
    cycle = cycle + 1;
    if (out_valid) begin
      if (out_row_start) begin
        out_row = out_row + 1;
        out_column = 0;
        first_out_cycle[out_row] = cycle;
        if (out_frame_first != (out_row == 0) || out_frame_last != (out_row == rows - 1) || out_tag != 2'd1) begin
          errors = errors + 1;
          $display("ERROR row %0d: frame flags first %0b last %0b tag %0d", out_row, out_frame_first, out_frame_last, out_tag);
        end
      end
      want = int'(centre[out_row * CENTRE + out_column]);
      if (corrupt != 0 && out_row == 2 && out_column == 100) begin
        want = want ^ 1;
      end
      if (out_row < 0 || out_row >= rows || out_column >= CENTRE || int'(out_data) != want) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR row %0d column %0d: got %0d, expected %0d", out_row, out_column, out_data, want);
        end
      end
      checked = checked + 1;
      out_column = out_column + 1;
    end
  end

  // Load the 24 words of one weight set into bank 0.
  task automatic load_weights();
    for (int word = 0; word < 24; word++) begin
      @(negedge clk);
      wgt_req = 1'b1;
      wgt_addr = 6'(word);
      for (int part = 0; part < 8; part++) begin
        wgt_data[32 * part +: 32] = weights[8 * word + part];
      end
      do begin
        @(posedge clk);
      end while (!wgt_ack);
      @(negedge clk);
      wgt_req = 1'b0;
    end
  endtask

  // Run one slot of 3,984 cycles; a row slot sends its samples at slot cycles 16 + 4 i.
  task automatic run_slot(input int row, input bit first, input bit last);
    slot_start = 1'b1;
    slot_row = row >= 0;
    slot_first = first;
    slot_last = last;
    slot_tag = 2'd1;
    slot_bank = 1'b0;
    slot_noise = 7'(noise);
    @(negedge clk);
    slot_start = 1'b0;
    repeat (15) @(negedge clk);
    if (row >= 0) begin
      first_in_cycle[row] = cycle;
    end
    for (int i = 0; i < SAMPLES; i++) begin
      in_valid = row >= 0;
      in_data = row >= 0 ? stripe[row * SAMPLES + i] : '0;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
    repeat (SLOT_CYCLES - 16 - 4 * SAMPLES) @(negedge clk);
  endtask

  initial begin
    string folder;
    string weight_file;
    int slots;
    if (!$value$plusargs("dump=%s", folder)) begin
      folder = "build/stripe/dump/sizes1";
    end
    if (!$value$plusargs("weights=%s", weight_file)) begin
      weight_file = "tests/cases/sizes/weights.hex";
    end
    rows = 16;
    noise = 40;
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("noise=%d", noise));
    void'($value$plusargs("corrupt=%d", corrupt));
    $readmemh({folder, "/stripe0_input.hex"}, stripe);
    $readmemh({folder, "/stripe0_centre.hex"}, centre);
    $readmemh(weight_file, weights);
    $display("one frame of %0d rows from %s, noise %0d", rows, folder, noise);

    // Release reset on a four-cycle group boundary, so slot_start lands in local phase 0.
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    load_weights();
    $display("  weights loaded");
    while (cycle % 4 != 0) begin
      @(negedge clk);
    end

    // Send the rows, then flush slots until the last output row has left.
    slots = rows + 14;
    for (int t = 0; t < slots; t++) begin
      run_slot(t < rows ? t : -1, t == 0, t == rows - 1);
      if (t % 4 == 3) begin
        $display("  slot %0d done, %0d pixels checked, %0d errors", t, checked, errors);
      end
    end
    repeat (200) @(negedge clk);

    if (checked != rows * CENTRE) begin
      $display("ERROR %0d pixels out, expected %0d", checked, rows * CENTRE);
      errors = errors + 1;
    end
    if (out_row >= 0) begin
      $display("  row 0 latency %0d cycles (%0d slots and %0d cycles)", first_out_cycle[0] - first_in_cycle[0],
               (first_out_cycle[0] - first_in_cycle[0]) / SLOT_CYCLES, (first_out_cycle[0] - first_in_cycle[0]) % SLOT_CYCLES);
    end
    if (errors == 0) begin
      $display("PASS stripe_denoiser: %0d pixels equal the model", checked);
    end else begin
      $display("FAIL stripe_denoiser: %0d errors in %0d pixels", errors, checked);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("FAIL stripe_denoiser: watchdog");
    $finish;
  end

endmodule
