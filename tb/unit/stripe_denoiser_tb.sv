// Partition testbench on back-to-back frames
module stripe_denoiser_tb;

  import melodica_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ROWS = 64;
  localparam int FRAMES = 2;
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
  logic [11:0] stripe0 [MAX_ROWS * SAMPLES];
  logic [11:0] stripe1 [MAX_ROWS * SAMPLES];
  logic [11:0] centre0 [MAX_ROWS * CENTRE];
  logic [11:0] centre1 [MAX_ROWS * CENTRE];

  function automatic int sample(input int frame, input int index);
    return frame == 0 ? int'(stripe0[index]) : int'(stripe1[index]);
  endfunction

  function automatic int pixel(input int frame, input int index);
    return frame == 0 ? int'(centre0[index]) : int'(centre1[index]);
  endfunction
  logic [31:0] weights [3 * WEIGHT_LINES];

  // check every output pixel against the model
  int frames;
  int rows [FRAMES];
  int noise [FRAMES];
  int weight_set [FRAMES];
  int corrupt = 0;
  int mbist = 0;
  int gap = 0;
  int late_weights = 0;
  int cut = 0;
  bit ignore_output = 1'b0;
  int out_frame = 0;
  int out_row = -1;
  int out_column = 0;
  int errors = 0;
  int checked = 0;
  longint cycle = 0;
  longint first_in_cycle [FRAMES];
  longint first_out_cycle [FRAMES];

  always @(posedge clk) begin
    int want;
    cycle = cycle + 1;
    if (out_valid && !ignore_output) begin
      if (out_row_start) begin
        out_row = out_row + 1;
        if (out_row == rows[out_frame]) begin
          out_frame = out_frame + 1;
          out_row = 0;
        end
        out_column = 0;
        if (out_row == 0) begin
          first_out_cycle[out_frame] = cycle;
        end
        if (out_frame_first != (out_row == 0) || out_frame_last != (out_row == rows[out_frame] - 1)
            || out_tag != 2'(out_frame + 1)) begin
          errors = errors + 1;
          $display("ERROR frame %0d row %0d: frame flags first %0b last %0b tag %0d", out_frame, out_row,
                   out_frame_first, out_frame_last, out_tag);
        end
      end
      want = pixel(out_frame, out_row * CENTRE + out_column);
      if (corrupt != 0 && out_frame == frames - 1 && out_row == 2 && out_column == 100) begin
        want = want ^ 1;
      end
      if (out_frame >= frames || out_row < 0 || out_column >= CENTRE || int'(out_data) != want) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR frame %0d row %0d column %0d: got %0d, expected %0d", out_frame, out_row, out_column,
                   out_data, want);
        end
      end
      checked = checked + 1;
      out_column = out_column + 1;
    end
  end

  // Load the 24 words of one weight set into one bank.
  task automatic load_weights(input int bank, input int set);
    for (int word = 0; word < 24; word++) begin
      @(negedge clk);
      wgt_req = 1'b1;
      wgt_addr = {1'(bank), 5'(word)};
      for (int part = 0; part < 8; part++) begin
        wgt_data[32 * part +: 32] = weights[WEIGHT_LINES * set + 8 * word + part];
      end
      do begin
        @(posedge clk);
      end while (!wgt_ack);
      @(negedge clk);
      wgt_req = 1'b0;
    end
  endtask

  // Run one slot of 3,984 cycles; a row slot sends its samples at slot cycles 16 + 4 i.
  task automatic run_slot(input int frame, input int row);
    slot_start = 1'b1;
    slot_row = row >= 0;
    slot_first = row == 0;
    slot_last = row == rows[frame] - 1;
    slot_tag = 2'(frame + 1);
    slot_bank = 1'(frame);
    slot_noise = 7'(noise[frame]);
    @(negedge clk);
    slot_start = 1'b0;
    repeat (15) @(negedge clk);
    if (row == 0) begin
      first_in_cycle[frame] = cycle;
    end
    for (int i = 0; i < SAMPLES; i++) begin
      in_valid = row >= 0;
      in_data = row >= 0 ? 12'(sample(frame, row * SAMPLES + i)) : '0;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  initial begin
    string folder;
    string weight_file;
    int total;
    int slot;
    frames = 1;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("mbist=%d", mbist));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("late_weights=%d", late_weights));
    void'($value$plusargs("cut=%d", cut));
    if (!$value$plusargs("weights=%s", weight_file)) begin
      weight_file = "tests/cases/sizes/weights.hex";
    end
    $readmemh(weight_file, weights);
    total = 0;
    for (int frame = 0; frame < frames; frame++) begin
      rows[frame] = 16;
      noise[frame] = 40;
      weight_set[frame] = 0;
      folder = "build/stripe/dump/sizes1";
      case (frame)
        0: begin
          void'($value$plusargs("dump0=%s", folder));
          void'($value$plusargs("rows0=%d", rows[frame]));
          void'($value$plusargs("noise0=%d", noise[frame]));
          void'($value$plusargs("set0=%d", weight_set[frame]));
        end
        default: begin
          void'($value$plusargs("dump1=%s", folder));
          void'($value$plusargs("rows1=%d", rows[frame]));
          void'($value$plusargs("noise1=%d", noise[frame]));
          void'($value$plusargs("set1=%d", weight_set[frame]));
        end
      endcase
      if (frame == 0) begin
        $readmemh({folder, "/stripe0_input.hex"}, stripe0);
        $readmemh({folder, "/stripe0_centre.hex"}, centre0);
      end else begin
        $readmemh({folder, "/stripe0_input.hex"}, stripe1);
        $readmemh({folder, "/stripe0_centre.hex"}, centre1);
      end
      $display("frame %0d: %0d rows from %s, noise %0d, weight set %0d in bank %0d", frame, rows[frame], folder,
               noise[frame], weight_set[frame], frame);
      total = total + rows[frame] * CENTRE;
    end

    // Release reset on a four-cycle group boundary, so slot_start lands in local phase 0.
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // Test all seventeen macros first, since the March test overwrites the weights.
    if (mbist != 0) begin
      @(negedge clk);
      mbist_start = 1'b1;
      @(negedge clk);
      mbist_start = 1'b0;
      do begin
        @(negedge clk);
      end while (!mbist_done);
      if (mbist_fail) begin
        errors = errors + 1;
        $display("ERROR memory BIST reports a failure");
      end
      $display("  memory BIST done after %0d cycles, fail %0b", cycle, mbist_fail);
    end
    // Load the second frame's bank while the first frame runs, when asked, so that commits wait for idle engine cycles.
    for (int frame = 0; frame < frames; frame++) begin
      if (frame == 0 || late_weights == 0) begin
        load_weights(frame, weight_set[frame]);
      end
    end
    $display("  weights loaded");
    if (late_weights != 0 && frames > 1) begin
      fork
        begin
          repeat (10 * SLOT_CYCLES) @(negedge clk);
          load_weights(1, weight_set[1]);
          $display("  bank 1 loaded during frame 0 at cycle %0d", cycle);
        end
      join_none
    end
    while (cycle % 4 != 0) begin
      @(negedge clk);
    end

    // Send each frame's rows, then the flush slots that the frame spacing asks for and any extra ones,
    // and after the last frame flush slots until its last output row has left.
    // When asked, cut the first frame by a reset in mid-traffic and start the second frame in the first
    // slot after the reset, checking only the second frame.
    slot = 0;
    for (int frame = 0; frame < frames; frame++) begin
      for (int row = 0; row < rows[frame] + ((4 - rows[frame] % 4) % 4) + gap; row++) begin
        if (cut != 0 && frame == 0 && row == cut) begin
          break;
        end
        ignore_output = cut != 0 && frame == 0;
        run_slot(frame, row < rows[frame] ? row : -1);
        slot = slot + 1;
        if (slot % 4 == 0) begin
          $display("  slot %0d done, %0d pixels checked, %0d errors", slot, checked, errors);
        end
      end
      if (cut != 0 && frame == 0) begin
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        out_frame = 1;
        out_row = -1;
        ignore_output = 1'b0;
        total = total - rows[0] * CENTRE;
        $display("  reset after %0d slots of frame 0", cut);
      end
    end
    for (int flush = 0; flush < 14; flush++) begin
      run_slot(frames - 1, -1);
    end
    repeat (200) @(negedge clk);

    if (checked != total) begin
      $display("ERROR %0d pixels out, expected %0d", checked, total);
      errors = errors + 1;
    end
    for (int frame = 0; frame < frames; frame++) begin
      $display("  frame %0d row 0 latency %0d cycles (%0d slots and %0d cycles)", frame,
               first_out_cycle[frame] - first_in_cycle[frame], (first_out_cycle[frame] - first_in_cycle[frame]) / SLOT_CYCLES,
               (first_out_cycle[frame] - first_in_cycle[frame]) % SLOT_CYCLES);
    end
    if (errors == 0) begin
      $display("PASS stripe_denoiser: %0d pixels of %0d frames equal the model", checked, frames);
    end else begin
      $display("FAIL stripe_denoiser: %0d errors in %0d pixels", errors, checked);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("FAIL stripe_denoiser: watchdog");
    $finish;
  end

endmodule
