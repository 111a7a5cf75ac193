// Row and flush slot scheduler
module row_scheduler
  import melodica_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             test_mode,
  input  logic [1:0]                       beat,

  // frame starts
  input  logic                             frame_start,
  input  logic [11:0]                      start_width,
  input  logic [6:0]                       start_noise,
  input  logic                             start_bank,
  input  logic                             frame_open,
  output logic                             tag_busy,
  output logic                             frame_busy,
  output logic                             idle,

  // input rows
  input  logic                             row_done,
  input  logic                             row_done_half,
  input  logic                             row_done_first,
  input  logic                             row_done_last,
  output logic [1:0]                       input_half_free,

  // output rows
  input  logic [1:0]                       output_half_free,
  input  logic [STRIPES-1:0]               stripe_row_finished,
  input  logic [STRIPES-1:0][TAG_BITS-1:0] stripe_row_tag,
  input  logic [STRIPES-1:0]               stripe_row_frame_last,
  input  logic                             frame_sent,
  output logic [(1<<TAG_BITS)-1:0][11:0]   tag_width,
  output logic [(1<<TAG_BITS)-1:0][STRIPES-1:0] tag_stripes,

  // slot to the buffers
  output logic                             slot_running,
  output logic [11:0]                      slot_cycle,
  output logic                             slot_read_half,
  output logic [11:0]                      slot_width,
  output logic                             slot_out_half,

  // slot to the partitions
  output logic [STRIPES-1:0]               slot_start,
  output logic [STRIPES-1:0]               slot_row,
  output logic                             slot_first,
  output logic                             slot_last,
  output logic [TAG_BITS-1:0]              slot_tag,
  output logic                             slot_bank,
  output logic [6:0]                       slot_noise,
  output logic [STRIPES-1:0]               slot_clock,
  output logic [2*STRIPES-1:0]             bank_busy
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

  localparam int          TAGS = 1 << TAG_BITS;
  localparam int          ROW_PERIOD = 4000;
  localparam logic [11:0] LAST_CYCLE = 12'(SLOT_CYCLES - 1);
  localparam logic [11:0] DECIDE_CYCLE = 12'(SLOT_CYCLES - 5);

  // frame tables by tag
  logic [TAGS-1:0][6:0]         noise_table;
  logic [TAGS-1:0]              bank_table;
  logic [TAGS-1:0]              in_flight;
  logic [TAGS-1:0]              started;
  logic [STRIPES*TAGS-1:0]      live;
  logic [STRIPES-1:0]           held;
  logic [STRIPES-1:0]           start_stripes;
  logic [TAG_BITS-1:0]          next_tag;
  logic [TAG_BITS-1:0]          latest_tag;
  logic [TAG_BITS-1:0]          sent_tag;

  // input halves
  logic [1:0]                   half_ready;
  logic [1:0]                   half_reading;
  logic [1:0][TAG_BITS-1:0]     half_tag;
  logic [1:0]                   half_first;
  logic [1:0]                   half_last;
  logic                         read_half;

  // flush
  logic                         flush_armed;
  logic [11:0]                  flush_count;
  logic                         flush_mode;
  logic [1:0]                   slot_phase;
  logic                         frame_ended;
  logic                         row_aligned;
  logic                         spacing_due;

  // slot decided one beat group ahead
  logic                         decide;
  logic                         begin_slot;
  logic                         row_possible;
  logic                         flush_possible;
  logic                         next_pending;
  logic                         next_is_row;
  logic [STRIPES-1:0]           next_stripes;
  logic [STRIPES-1:0]           next_row;
  logic [TAG_BITS-1:0]          candidate_tag;
  logic                         slot_is_row;
  logic [STRIPES-1:0]           slot_stripes;

  // Stripes that a width uses
  always_comb begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      start_stripes[stripe] = start_width > 12'(STRIPE_CENTRE * stripe);
    end
  end

  // Stripes still holding rows of a started frame
  always_comb begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      held[stripe] = |(live[stripe*TAGS +: TAGS] & started);
      for (int bank = 0; bank < 2; bank++) begin
        bank_busy[2*stripe + bank] = |(live[stripe*TAGS +: TAGS] & ~(bank_table ^ {TAGS{bank[0]}}));
      end
    end
  end

  // Frame tables
  always_ff @(posedge clk) begin
    if (frame_start) begin
      tag_width[next_tag] <= start_width;
      noise_table[next_tag] <= start_noise;
      bank_table[next_tag] <= start_bank;
      tag_stripes[next_tag] <= start_stripes;
    end
  end

  // Tags in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= '0;
      started <= '0;
      live <= '0;
      next_tag <= '0;
      latest_tag <= '0;
      sent_tag <= '0;
    end else begin
      if (frame_sent) begin
        in_flight[sent_tag] <= 1'b0;
        sent_tag <= sent_tag + 1'b1;
      end

      // Clear a stripe once the frame's last row has left it
      for (int stripe = 0; stripe < STRIPES; stripe++) begin
        if (stripe_row_finished[stripe] && stripe_row_frame_last[stripe]) begin
          live[stripe*TAGS + int'(stripe_row_tag[stripe])] <= 1'b0;
        end
      end

      if (frame_start) begin
        in_flight[next_tag] <= 1'b1;
        started[next_tag] <= 1'b0;
        latest_tag <= next_tag;
        next_tag <= next_tag + 1'b1;
        for (int stripe = 0; stripe < STRIPES; stripe++) begin
          live[stripe*TAGS + int'(next_tag)] <= start_stripes[stripe];
        end
      end

      if (begin_slot && next_is_row) begin
        started[candidate_tag] <= 1'b1;
      end
    end
  end

  assign tag_busy = in_flight[next_tag];
  assign frame_busy = |in_flight;
  assign idle = ~frame_busy & ~slot_running & ~next_pending;

  // Flush only when no frame starts within a row period of a frame's last row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_armed <= 1'b0;
      flush_count <= 12'd0;
      flush_mode <= 1'b0;
    end else begin
      if (row_done && row_done_last) begin
        flush_armed <= 1'b1;
        flush_count <= 12'(ROW_PERIOD - 1);
      end else if (frame_start || frame_open) begin
        flush_armed <= 1'b0;
      end else if (flush_armed && flush_count == 12'd0) begin
        flush_armed <= 1'b0;
        flush_mode <= 1'b1;
      end else if (flush_armed) begin
        flush_count <= flush_count - 12'd1;
      end

      // Stop flushing when a newer frame's first row begins or nothing is left. The draining
      // frame's own last rows can begin after the count, behind a full output half
      if (begin_slot && next_is_row && half_first[read_half]) begin
        flush_mode <= 1'b0;
      end else if (held == '0 && !next_pending && !slot_running) begin
        flush_mode <= 1'b0;
      end
    end
  end

  // Decide on the last beat of a group, one group before the slot begins
  assign decide = (beat == 2'd3) & ~next_pending & (~slot_running | (slot_cycle == DECIDE_CYCLE));
  assign begin_slot = (beat == 2'd3) & next_pending & (~slot_running | (slot_cycle == LAST_CYCLE));
  assign candidate_tag = half_tag[read_half];
  // A frame's first row slot comes a multiple of four slots after the previous frame's, unless the
  // pipeline is empty, because consecutive frames share the partitions' level-2 state words
  assign row_aligned = ~half_first[read_half] | (slot_phase == 2'd0) | (held == '0);
  assign spacing_due = frame_ended & (slot_phase != 2'd0);
  assign row_possible = half_ready[read_half] & row_aligned & output_half_free[~slot_out_half];
  assign flush_possible = ~row_possible & (flush_mode | spacing_due) & (held != '0) & output_half_free[~slot_out_half];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_pending <= 1'b0;
      next_is_row <= 1'b0;
      next_stripes <= '0;
      next_row <= '0;
    end else if (decide && (row_possible || flush_possible)) begin
      next_pending <= 1'b1;
      next_is_row <= row_possible;
      next_row <= row_possible ? tag_stripes[candidate_tag] : '0;
      next_stripes <= row_possible ? (tag_stripes[candidate_tag] | held) : held;
    end else if (begin_slot) begin
      next_pending <= 1'b0;
    end
  end

  // Count slots since the latest first row slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_phase <= 2'd0;
      frame_ended <= 1'b0;
    end else if (begin_slot) begin
      slot_phase <= slot_phase + 2'd1;
      if (next_is_row && half_first[read_half]) begin
        slot_phase <= 2'd1;
        frame_ended <= 1'b0;
      end
      if (next_is_row && half_last[read_half]) begin
        frame_ended <= 1'b1;
      end
    end
  end

  // Input halves
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_ready <= 2'b00;
      half_reading <= 2'b00;
      read_half <= 1'b0;
    end else begin
      if (row_done) begin
        half_ready[row_done_half] <= 1'b1;
        half_tag[row_done_half] <= latest_tag;
        half_first[row_done_half] <= row_done_first;
        half_last[row_done_half] <= row_done_last;
      end

      if (slot_running && slot_cycle == LAST_CYCLE && slot_is_row) begin
        half_reading[slot_read_half] <= 1'b0;
      end

      if (begin_slot && next_is_row) begin
        half_ready[read_half] <= 1'b0;
        half_reading[read_half] <= 1'b1;
        read_half <= ~read_half;
      end
    end
  end

  assign input_half_free = ~half_ready & ~half_reading;

  // Slot counter and slot fields
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_running <= 1'b0;
      slot_cycle <= 12'd0;
      slot_start <= '0;
      slot_out_half <= 1'b1;
      slot_is_row <= 1'b0;
      slot_stripes <= '0;
      slot_row <= '0;
    end else begin
      slot_start <= '0;
      if (begin_slot) begin
        slot_running <= 1'b1;
        slot_cycle <= 12'd0;
        slot_start <= next_stripes;
        slot_stripes <= next_stripes;
        slot_row <= next_row;
        slot_is_row <= next_is_row;
        slot_out_half <= ~slot_out_half;
      end else if (slot_running && slot_cycle == LAST_CYCLE) begin
        slot_running <= 1'b0;
      end else if (slot_running) begin
        slot_cycle <= slot_cycle + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_slot) begin
      slot_read_half <= read_half;
      slot_first <= next_is_row & half_first[read_half];
      slot_last <= next_is_row & half_last[read_half];
      slot_tag <= candidate_tag;
      slot_bank <= bank_table[candidate_tag];
      slot_noise <= noise_table[candidate_tag];
      slot_width <= tag_width[candidate_tag];
    end
  end

  // Clock the stripes for the next group of four edges; a stripe that only flushes stops once its
  // last row has left it, not at the end of the slot
  assign slot_clock = ({STRIPES{slot_running & (slot_cycle != LAST_CYCLE)}} & slot_stripes & (slot_row | held)) | ({STRIPES{next_pending}} & next_stripes);

  // Check slot alignment and tag reuse
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (slot_start == '0 || beat == 2'd0)
        else $error("row_scheduler: slot start off beat 0");
      assert (!frame_start || !in_flight[next_tag])
        else $error("row_scheduler: frame tag reused while in flight");
    end
  end

endmodule
