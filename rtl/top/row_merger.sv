// Output row buffers and stripe merge
module row_merger
  import melodica_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  test_mode,

  // partition outputs
  input  logic [STRIPES-1:0]                    out_valid,
  input  logic [STRIPES-1:0][PIXEL_BITS-1:0]    out_data,
  input  logic [STRIPES-1:0]                    out_row_start,
  input  logic [STRIPES-1:0]                    out_frame_first,
  input  logic [STRIPES-1:0]                    out_frame_last,
  input  logic [STRIPES-1:0][TAG_BITS-1:0]      out_tag,
  input  logic [STRIPES-1:0]                    stripe_clocked,

  // slot and frame tables
  input  logic                                  slot_out_half,
  input  logic [(1<<TAG_BITS)-1:0][11:0]        tag_width,
  input  logic [(1<<TAG_BITS)-1:0][STRIPES-1:0] tag_stripes,
  output logic [1:0]                            output_half_free,
  output logic [STRIPES-1:0]                    stripe_row_finished,
  output logic [STRIPES-1:0][TAG_BITS-1:0]      stripe_row_tag,
  output logic [STRIPES-1:0]                    stripe_row_frame_last,

  // beats to the output port
  input  logic [3:0]                            queue_count,
  output logic                                  beat_valid,
  output logic [PIXEL_BITS-1:0]                 beat_data,
  output logic                                  beat_user,
  output logic                                  beat_last,
  output logic                                  beat_frame_end,

  // BIST port of both macros
  input  logic                                  bist_en,
  input  logic                                  bist_ce,
  input  logic                                  bist_we,
  input  logic [7:0]                            bist_addr,
  input  logic [255:0]                          bist_wdata,
  output logic [1:0][255:0]                     buffer_rdata
);

  // Check only after a reset taken outside test mode: simulation starts registers at random values,
  // and at power-up the top's reset stages can pass this logic a reset of one to three edges over a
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
    end else if (!reset_n) begin
      if (reset_edges == ARM_EDGES) begin
        checks_armed <= 1'b1;
      end else begin
        reset_edges <= reset_edges + 3'd1;
      end
    end else begin
      reset_edges <= 3'd0;
    end
  end

  localparam logic [3:0] QUEUE_DEPTH = 4'd8;
  localparam int         STRIPE_WORDS = STRIPE_CENTRE / 16;
  localparam int         ROW_WORDS = MAX_WIDTH / 16;

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILLING,
    HALF_FULL,
    HALF_SENDING
  } half_state_t;

  // stripe writers
  logic [STRIPES-1:0]                      take;
  logic [STRIPES-1:0][9:0]                 position;
  logic [STRIPES-1:0][9:0]                 index;
  logic [STRIPES-1:0]                      row_half;
  logic [STRIPES-1:0][TAG_BITS-1:0]        row_tag;
  logic [STRIPES-1:0]                      row_frame_last;
  logic [STRIPES-1:0][16*PIXEL_BITS-1:0]   assembly;
  logic [1:0]                              grant_index;
  logic                                    grant_any;
  logic [16*PIXEL_BITS-1:0]                selected_pixels;
  logic [255:0]                            selected_word;
  logic [1:0]                              becomes_full;
  logic [STRIPES-1:0]                      word_ready;
  logic [STRIPES-1:0][7:0]                 word_address;
  logic [STRIPES-1:0]                      word_half;
  logic [STRIPES-1:0]                      word_row_end;
  logic [STRIPES-1:0]                      grant;

  // output halves
  half_state_t [1:0]                       half_state;
  logic [1:0][TAG_BITS-1:0]                half_tag;
  logic [1:0]                              half_frame_first;
  logic [1:0]                              half_frame_last;
  logic [1:0][STRIPES-1:0]                 half_done;
  logic [1:0][STRIPES-1:0]                 half_starts;
  logic [1:0][STRIPES-1:0]                 half_finishes;
  logic                                    oldest_half;

  // buffer write
  logic                                    store_valid;
  logic                                    store_half;
  logic [7:0]                              store_address;
  logic [255:0]                            store_word;

  // send
  logic                                    sending;
  logic                                    send_half;
  logic [11:0]                             send_column;
  logic [11:0]                             send_last_column;
  logic                                    send_first;
  logic                                    send_frame_last;
  logic                                    issue;
  logic                                    send_done;
  logic [1:0]                              in_flight;
  logic                                    read_valid;
  logic                                    read_half;
  logic [7:0]                              read_address;
  logic [3:0]                              read_lane;
  logic                                    read_user;
  logic                                    read_last;
  logic                                    read_frame_end;
  logic                                    fetch_valid;
  logic                                    fetch_half;
  logic [3:0]                              fetch_lane;
  logic                                    fetch_user;
  logic                                    fetch_last;
  logic                                    fetch_frame_end;
  logic [255:0]                            fetch_word;

  logic [1:0]                              macro_ce;
  logic [1:0]                              macro_we;
  logic [1:0][7:0]                         macro_addr;

  // Count only outputs from edges that the partition took
  assign take = out_valid & stripe_clocked;

  // Collect each stripe's pixels into words
  for (genvar stripe = 0; stripe < STRIPES; stripe++) begin : gen_stripe
    assign index[stripe] = out_row_start[stripe] ? 10'd0 : position[stripe];

    // Decode the lane instead of writing a part-select at a variable base, because Yosys reads such a
    // target as a shift by a negative amount, which a simulation of its Verilog output gets wrong.
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (take[stripe] && index[stripe][3:0] == 4'(lane)) begin
          assembly[stripe][PIXEL_BITS*lane +: PIXEL_BITS] <= out_data[stripe];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        position[stripe] <= 10'd0;
        word_ready[stripe] <= 1'b0;
      end else begin
        if (grant[stripe]) begin
          word_ready[stripe] <= 1'b0;
        end
        if (take[stripe]) begin
          position[stripe] <= index[stripe] + 10'd1;
          if (index[stripe][3:0] == 4'd15) begin
            word_ready[stripe] <= 1'b1;
          end
        end
      end
    end

    // Latch the row's half and frame at its first pixel
    always_ff @(posedge clk) begin
      if (take[stripe] && out_row_start[stripe]) begin
        row_half[stripe] <= slot_out_half;
        row_tag[stripe] <= out_tag[stripe];
        row_frame_last[stripe] <= out_frame_last[stripe];
      end
    end

    always_ff @(posedge clk) begin
      if (take[stripe] && index[stripe][3:0] == 4'd15) begin
        word_address[stripe] <= 8'(STRIPE_WORDS * stripe) + 8'(index[stripe][9:4]);
        word_half[stripe] <= out_row_start[stripe] ? slot_out_half : row_half[stripe];
        word_row_end[stripe] <= index[stripe] == 10'(STRIPE_CENTRE - 1);
      end
    end

    // Store a word before the stripe's next pixel lands in it
    always_ff @(posedge clk) begin
      if (reset_n && checks_armed) begin
        assert (!(take[stripe] && word_ready[stripe]) || grant[stripe])
          else $error("row_merger: stripe word overrun");
        assert (!(take[stripe] && !out_row_start[stripe]) || position[stripe] < 10'(STRIPE_CENTRE))
          else $error("row_merger: output row longer than a stripe");
      end
    end
  end

  // Store one word a cycle, lowest stripe first
  always_comb begin
    grant_index = 2'd0;
    for (int stripe = STRIPES - 1; stripe >= 0; stripe--) begin
      if (word_ready[stripe]) begin
        grant_index = 2'(stripe);
      end
    end
  end

  assign grant_any = |word_ready;
  assign grant = grant_any ? (STRIPES'(1) << grant_index) : '0;
  assign selected_pixels = assembly[grant_index];

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    assign selected_word[16*lane +: 16] = {4'd0, selected_pixels[PIXEL_BITS*lane +: PIXEL_BITS]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      store_half <= word_half[grant_index];
      store_address <= word_address[grant_index];
      store_word <= selected_word;
    end
  end

  // Report each stripe's finished row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stripe_row_finished <= '0;
    end else begin
      stripe_row_finished <= grant & word_row_end;
    end
  end

  always_ff @(posedge clk) begin
    stripe_row_tag <= row_tag;
    stripe_row_frame_last <= row_frame_last;
  end

  // Rows starting and stripes finishing in each half
  for (genvar half = 0; half < 2; half++) begin : gen_track
    for (genvar stripe = 0; stripe < STRIPES; stripe++) begin : gen_event
      assign half_starts[half][stripe] = take[stripe] & out_row_start[stripe] & (slot_out_half == half);
      assign half_finishes[half][stripe] = grant[stripe] & word_row_end[stripe] & (word_half[stripe] == half);
    end

    assign becomes_full[half] = (half_state[half] == HALF_FILLING) & ((half_done[half] | half_finishes[half]) == tag_stripes[half_tag[half]]);

    // Track the half from its first row start until it has been sent
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        half_state[half] <= HALF_FREE;
        half_done[half] <= '0;
      end else begin
        case (half_state[half])
          HALF_FREE: begin
            if (half_starts[half] != '0) begin
              half_state[half] <= HALF_FILLING;
              half_done[half] <= '0;
            end
          end

          HALF_FILLING: begin
            half_done[half] <= half_done[half] | half_finishes[half];
            if (becomes_full[half]) begin
              half_state[half] <= HALF_FULL;
            end
          end

          HALF_FULL: begin
            if (!sending && oldest_half == half) begin
              half_state[half] <= HALF_SENDING;
            end
          end

          default: begin
            if (send_done) begin
              half_state[half] <= HALF_FREE;
            end
          end
        endcase
      end
    end

    // Take the frame fields from the lowest stripe that starts the row
    always_ff @(posedge clk) begin
      if (half_state[half] == HALF_FREE) begin
        for (int stripe = STRIPES - 1; stripe >= 0; stripe--) begin
          if (half_starts[half][stripe]) begin
            half_tag[half] <= out_tag[stripe];
            half_frame_first[half] <= out_frame_first[stripe];
            half_frame_last[half] <= out_frame_last[stripe];
          end
        end
      end
    end
  end

  // Send the halves in the order in which they filled
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oldest_half <= 1'b0;
    end else if (send_done) begin
      oldest_half <= ~send_half;
    end else if (becomes_full[0] && half_state[1] != HALF_FULL && half_state[1] != HALF_SENDING) begin
      oldest_half <= 1'b0;
    end else if (becomes_full[1] && half_state[0] != HALF_FULL && half_state[0] != HALF_SENDING) begin
      oldest_half <= 1'b1;
    end
  end

  // Start rows only in a half that is not being sent
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (half_starts[0] == '0 || half_state[0] == HALF_FREE || half_state[0] == HALF_FILLING)
        else $error("row_merger: row started in half 0 while it is sent");
      assert (half_starts[1] == '0 || half_state[1] == HALF_FREE || half_state[1] == HALF_FILLING)
        else $error("row_merger: row started in half 1 while it is sent");
    end
  end

  for (genvar half = 0; half < 2; half++) begin : gen_free
    assign output_half_free[half] = half_state[half] == HALF_FREE;
  end

  // Send the oldest full half, W pixels of its frame
  assign issue = sending & ((queue_count + {2'd0, in_flight} + 4'd1) <= QUEUE_DEPTH);
  assign send_done = issue & (send_column == send_last_column);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sending <= 1'b0;
      send_column <= 12'd0;
    end else if (!sending && half_state[oldest_half] == HALF_FULL) begin
      sending <= 1'b1;
      send_half <= oldest_half;
      send_column <= 12'd0;
      send_last_column <= tag_width[half_tag[oldest_half]] - 12'd1;
      send_first <= half_frame_first[oldest_half];
      send_frame_last <= half_frame_last[oldest_half];
    end else if (issue) begin
      send_column <= send_column + 12'd1;
      if (send_done) begin
        sending <= 1'b0;
      end
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_half <= send_half;
      read_address <= send_column[11:4];
      read_lane <= send_column[3:0];
      read_user <= send_first & (send_column == 12'd0);
      read_last <= send_column == send_last_column;
      read_frame_end <= send_frame_last & (send_column == send_last_column);
    end
  end

  // Fetch stage, the word arrives
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_half <= read_half;
    fetch_lane <= read_lane;
    fetch_user <= read_user;
    fetch_last <= read_last;
    fetch_frame_end <= read_frame_end;
  end

  assign fetch_word = buffer_rdata[fetch_half];

  // Pixel stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fetch_word[16*fetch_lane +: PIXEL_BITS];
    beat_user <= fetch_user;
    beat_last <= fetch_last;
    beat_frame_end <= fetch_frame_end;
  end

  assign in_flight = {1'b0, read_valid} + {1'b0, fetch_valid} + {1'b0, beat_valid};

  // Route write and read to the two halves
  for (genvar half = 0; half < 2; half++) begin : gen_half
    assign macro_ce[half] = (store_valid & (store_half == half)) | (read_valid & (read_half == half));
    assign macro_we[half] = store_valid & (store_half == half);
    assign macro_addr[half] = (store_valid && store_half == half) ? store_address : read_address;
  end

  sram_256x256 u_output_buffer0 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_addr[0]),
    .wdata(store_word),
    .rdata(buffer_rdata[0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  sram_256x256 u_output_buffer1 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_addr[1]),
    .wdata(store_word),
    .rdata(buffer_rdata[1]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  // Check half use and row addresses
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(store_valid && read_valid && store_half == read_half))
        else $error("row_merger: store and send in one half");
      assert (!store_valid || store_address < 8'(ROW_WORDS))
        else $error("row_merger: store address beyond the row");
    end
  end

endmodule
