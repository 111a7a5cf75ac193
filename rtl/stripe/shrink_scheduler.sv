// Shrink engine scheduling for both levels
module shrink_scheduler
  import melodica_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [1:0]          phase,

  // level-2 pass, started with the level-2 column forward
  input  logic                pass2_start,
  input  logic                pass2_shrink,
  input  logic                pass2_first,
  input  logic                pass2_detail,
  input  logic                pass2_bottom_smooth,
  input  logic                pass2_bottom_detail,
  input  logic                pass2_bank,
  input  logic [6:0]          pass2_noise,

  // level-2 raw row from macro 3, two cycles after each pair's read
  input  logic [63:0]         raw2_word,

  // level-2 row being produced, six cycles after each pair's read
  input  logic signed [14:0]  new2_low_detail,
  input  logic signed [14:0]  new2_high_smooth,
  input  logic signed [14:0]  new2_high_detail,

  // int8 copy of HH2 kept in the level-2 column state
  input  logic [7:0]          copy2_hh_read,
  output logic [7:0]          copy2_hh_write,

  // level-2 inverse inputs, two cycles after each of its pair reads
  input  logic                inverse2_start,
  input  logic                inverse2_step,
  output logic signed [13:0]  inverse2_ll,
  output logic signed [14:0]  inverse2_lh,
  output logic signed [14:0]  inverse2_hl,
  output logic signed [14:0]  inverse2_hh,

  // level-1 groups released by the schedule
  input  logic                release_begin,
  input  logic                release_before,
  input  logic                release_before_first,
  input  logic                release_before_bottom_detail,
  input  logic                release_last,
  input  logic                release_last_detail,
  input  logic                release_bank,
  input  logic [6:0]          release_noise,
  output logic                group_done,

  // ring write pointers and progress of the row being written
  input  logic [9:0]          pointer_smooth,
  input  logic [9:0]          pointer_detail,
  input  logic [6:0]          written_smooth,
  input  logic [6:0]          written_detail,

  // ring reads in phase 1 and writes in phase 2: index 0 LH1, 1 HL1, 2 HH1
  output logic                ring_read,
  output logic [9:0]          ring_read_smooth,
  output logic [9:0]          ring_read_detail,
  input  logic [2:0][55:0]    ring_rdata,
  output logic [2:0]          ring_write,
  output logic [2:0][9:0]     ring_write_address,
  output logic [2:0][55:0]    ring_wdata,

  // copy macro (window row 4): level 2 in phases 0 and 2, level 1 in phases 1 and 3
  output logic                copy_ce,
  output logic                copy_we,
  output logic [7:0]          copy_address,
  output logic [63:0]         copy_wdata,
  input  logic [63:0]         copy_rdata,

  // engine
  output logic                start,
  output logic [71:0]         start_window,
  output logic signed [15:0]  start_coef,
  output logic [2:0]          start_subband,
  output logic                start_bank,
  output logic [6:0]          start_noise,
  output logic [15:0]         start_tag,
  input  logic                result_valid,
  input  logic signed [15:0]  result_coef,
  input  logic [15:0]         result_tag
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

  // sizes
  localparam int PAIRS2 = 248;
  localparam int COLUMNS1 = 496;
  localparam int WORDS1 = 124;
  localparam int RING_DETAIL_WORDS = 768;
  localparam int RING_SMOOTH_WORDS = 744;
  localparam int COPY1_BASE = 0;
  localparam int COPY2_LOW_BASE = 186;
  localparam int COPY2_HIGH_BASE = 217;
  localparam int QUEUE_DEPTH = 4;

  // quantize a detail to int8
  function automatic logic [7:0] quantize(input logic signed [14:0] value, input int shift);
    logic signed [14:0] shifted;
    shifted = value >>> shift;
    if (shifted > 15'sd127) begin
      return 8'd127;
    end else if (shifted < -15'sd128) begin
      return 8'h80;
    end else begin
      return shifted[7:0];
    end
  endfunction

  // window of one subband: three columns of three int8 rows, and the raw centre
  typedef struct packed {
    logic [7:0] top;
    logic [7:0] middle;
    logic [7:0] bottom;
    logic signed [14:0] raw;
  } column_t;

  function automatic logic [71:0] pack_window(input column_t left, input column_t centre, input column_t right);
    return {right.bottom, centre.bottom, left.bottom,
            right.middle, centre.middle, left.middle,
            right.top, centre.top, left.top};
  endfunction

  // level 2

  // pass timing: pair p starts 16 p + 1 cycles after pass2_start, with one more virtual pair
  logic       active2;
  logic [3:0] timer2;
  logic [8:0] pair2;
  logic       shrink2;
  logic       first2;
  logic       detail2;
  logic       bottom_smooth2;
  logic       bottom_detail2;
  logic       bank2;
  logic [6:0] noise2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active2 <= 1'b0;
      timer2 <= '0;
      pair2 <= '0;
    end else if (pass2_start) begin
      active2 <= 1'b1;
      timer2 <= '0;
      pair2 <= '0;
    end else if (active2) begin
      timer2 <= timer2 + 1'b1;
      if (timer2 == 4'd15) begin
        pair2 <= pair2 + 1'b1;
      end
      if (pair2 == 9'(PAIRS2) && timer2 == 4'd12) begin
        active2 <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass2_start) begin
      shrink2 <= pass2_shrink;
      first2 <= pass2_first;
      detail2 <= pass2_detail;
      bottom_smooth2 <= pass2_bottom_smooth;
      bottom_detail2 <= pass2_bottom_detail;
      bank2 <= pass2_bank;
      noise2 <= pass2_noise;
    end
  end

  // raw row being shrunk, from macro 3
  logic signed [13:0] raw2_ll;
  logic signed [14:0] raw2_lh;
  logic signed [14:0] raw2_hl;
  logic signed [14:0] raw2_hh;
  logic               real_pair2;

  assign raw2_ll = raw2_word[13:0];
  assign raw2_lh = raw2_word[28:14];
  assign raw2_hl = raw2_word[43:29];
  assign raw2_hh = raw2_word[58:44];
  assign real_pair2 = active2 && pair2 < 9'(PAIRS2);

  // Keep the HH2 copy, or replace it by the row being shrunk.
  assign copy2_hh_write = shrink2 ? quantize(raw2_hh, 4) : copy2_hh_read;

  // hold the raw row for the column push
  logic signed [14:0] column2_lh;
  logic signed [14:0] column2_hl;
  logic signed [14:0] column2_hh;

  always_ff @(posedge clk) begin
    if (real_pair2 && timer2 == 4'd2) begin
      column2_lh <= raw2_lh;
      column2_hl <= raw2_hl;
      column2_hh <= raw2_hh;
    end
  end

  // copy words of LH2 and HL2: read for columns 8w to 8w + 7 at pair 8w, written back at pair 8w + 8
  logic [63:0] copy2_low_word;
  logic [63:0] copy2_high_word;
  logic [63:0] collect2_low;
  logic [63:0] collect2_high;
  logic [7:0]  quantized2_low;
  logic [7:0]  quantized2_high;
  logic [63:0] pending2_high;
  logic        copy2_read_low;
  logic        copy2_read_high;
  logic        copy2_write_low;
  logic        copy2_write_high;
  logic        copy2_low_due;
  logic        copy2_high_due;
  logic [4:0]  copy2_word;
  logic [4:0]  copy2_written;

  assign copy2_word = pair2[7:3];
  assign copy2_written = copy2_word - 1'b1;
  assign copy2_read_low = shrink2 && real_pair2 && pair2[2:0] == 3'd0 && timer2 == 4'd0;
  assign copy2_read_high = shrink2 && real_pair2 && pair2[2:0] == 3'd0 && timer2 == 4'd4;
  assign copy2_write_low = shrink2 && active2 && pair2 != '0 && pair2[2:0] == 3'd0 && timer2 == 4'd2;
  assign copy2_write_high = shrink2 && active2 && pair2 != '0 && pair2[2:0] == 3'd0 && timer2 == 4'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy2_low_due <= 1'b0;
      copy2_high_due <= 1'b0;
    end else begin
      copy2_low_due <= copy2_read_low;
      copy2_high_due <= copy2_read_high;
    end
  end

  // Quantize the level-2 details
  assign quantized2_low = quantize(column2_lh, 4);
  assign quantized2_high = quantize(column2_hl, 4);

  // Decode the lane instead of writing a part-select at a variable base, because Yosys reads such a
  // target as a shift by a negative amount, which a simulation of its Verilog output gets wrong.
  always_ff @(posedge clk) begin
    if (copy2_low_due) begin
      copy2_low_word <= copy_rdata;
    end
    if (copy2_high_due) begin
      copy2_high_word <= copy_rdata;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (real_pair2 && timer2 == 4'd3 && pair2[2:0] == 3'(lane)) begin
        collect2_low[8 * lane +: 8] <= quantized2_low;
        collect2_high[8 * lane +: 8] <= quantized2_high;
      end
    end
    if (copy2_write_low) begin
      pending2_high <= collect2_high;
    end
  end

  // new row, six cycles after the pair's read
  logic [7:0] new2_lh_int8;
  logic [7:0] new2_hl_int8;
  logic [7:0] new2_hh_int8;

  assign new2_lh_int8 = quantize(new2_low_detail, 4);
  assign new2_hl_int8 = quantize(new2_high_smooth, 4);
  assign new2_hh_int8 = quantize(new2_high_detail, 4);

  // push column p of every subband into the level-2 windows, then the mirrored column after the last
  column_t window2_left [3];
  column_t window2_centre [3];
  column_t window2_right [3];
  column_t push2 [3];
  logic [7:0] copy2_byte [3];
  logic [7:0] new2_byte [3];
  logic signed [14:0] raw2_value [3];
  logic bottom2 [3];
  logic push2_real;
  logic push2_mirror;

  assign push2_real = shrink2 && real_pair2 && timer2 == 4'd6;
  assign push2_mirror = shrink2 && active2 && pair2 == 9'(PAIRS2) && timer2 == 4'd2;

  always_comb begin
    copy2_byte[0] = copy2_low_word[8 * pair2[2:0] +: 8];
    copy2_byte[1] = copy2_high_word[8 * pair2[2:0] +: 8];
    copy2_byte[2] = copy2_hh_read;
    new2_byte[0] = new2_lh_int8;
    new2_byte[1] = new2_hl_int8;
    new2_byte[2] = new2_hh_int8;
    raw2_value[0] = column2_lh;
    raw2_value[1] = column2_hl;
    raw2_value[2] = column2_hh;
    bottom2[0] = bottom_detail2;
    bottom2[1] = bottom_smooth2;
    bottom2[2] = bottom_detail2;
    for (int band = 0; band < 3; band++) begin
      push2[band].top = first2 ? new2_byte[band] : copy2_byte[band];
      push2[band].middle = quantize(raw2_value[band], 4);
      push2[band].bottom = bottom2[band] ? new2_byte[band] : copy2_byte[band];
      push2[band].raw = raw2_value[band];
    end
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < 3; band++) begin
      if (push2_real) begin
        window2_left[band] <= window2_centre[band];
        window2_centre[band] <= window2_right[band];
        window2_right[band] <= push2[band];
      end else if (push2_mirror) begin
        window2_left[band] <= window2_centre[band];
        window2_centre[band] <= window2_right[band];
        window2_right[band] <= window2_centre[band];
      end
    end
  end

  // level-2 starts: centre c takes pair c + 1 at 8 (LH2) and 12 (HL2) and pair c + 2 at 0 (HH2);
  // the last centre takes the virtual pair at 4, 8 and 12
  logic       start2;
  logic [1:0] start2_band;
  logic       start2_centre_pair;
  logic [7:0] start2_centre;

  always_comb begin
    start2 = 1'b0;
    start2_band = 2'd0;
    start2_centre_pair = 1'b0;
    if (shrink2 && active2) begin
      if (pair2 == 9'(PAIRS2)) begin
        case (timer2)
          4'd0: begin
            start2 = detail2;
            start2_band = 2'd2;
          end
          4'd4: begin
            start2 = detail2;
            start2_band = 2'd0;
            start2_centre_pair = 1'b1;
          end
          4'd8: begin
            start2 = 1'b1;
            start2_band = 2'd1;
            start2_centre_pair = 1'b1;
          end
          4'd12: begin
            start2 = detail2;
            start2_band = 2'd2;
            start2_centre_pair = 1'b1;
          end
          default: start2 = 1'b0;
        endcase
      end else begin
        if (pair2 >= 9'd1 && timer2 == 4'd8) begin
          start2 = detail2;
          start2_band = 2'd0;
          start2_centre_pair = 1'b1;
        end
        if (pair2 >= 9'd1 && timer2 == 4'd12) begin
          start2 = 1'b1;
          start2_band = 2'd1;
          start2_centre_pair = 1'b1;
        end
        if (pair2 >= 9'd2 && timer2 == 4'd0) begin
          start2 = detail2;
          start2_band = 2'd2;
        end
      end
    end
  end

  // Level 2 owns every start slot between its first and last start, except timer 4 of pairs 1 to 247.
  logic level2_slot;

  assign level2_slot = shrink2 && active2 && ((pair2 >= 9'd1 && (timer2 == 4'd8 || timer2 == 4'd12))
                                              || (pair2 >= 9'd2 && timer2 == 4'd0)
                                              || (pair2 == 9'(PAIRS2)));

  always_comb begin
    if (pair2 == 9'(PAIRS2)) begin
      start2_centre = start2_centre_pair ? 8'(PAIRS2 - 1) : 8'(PAIRS2 - 2);
    end else begin
      start2_centre = start2_centre_pair ? 8'(pair2 - 1'b1) : 8'(pair2 - 2'd2);
    end
  end

  // window of a level-2 start, mirrored at the left edge
  logic [71:0]        window2_packed;
  logic signed [14:0] coef2;

  always_comb begin
    window2_packed = pack_window(start2_centre == '0 ? window2_right[start2_band] : window2_left[start2_band],
                                 window2_centre[start2_band], window2_right[start2_band]);
    coef2 = window2_centre[start2_band].raw;
  end

  // Delay LL2 by three pairs to the level-2 inverse, which reads it in phase with its pairs.
  logic signed [13:0] ll2_queue [4];
  logic [1:0]         ll2_write;
  logic [1:0]         ll2_read;
  logic               active_inverse2;
  logic               step_inverse2;
  logic [3:0]         timer_inverse2;
  logic [7:0]         pair_inverse2;

  always_ff @(posedge clk) begin
    if (real_pair2 && shrink2 && timer2 == 4'd2) begin
      ll2_queue[ll2_write] <= raw2_ll;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_inverse2 <= 1'b0;
      timer_inverse2 <= '0;
      pair_inverse2 <= '0;
    end else if (inverse2_start) begin
      active_inverse2 <= 1'b1;
      timer_inverse2 <= '0;
      pair_inverse2 <= '0;
    end else if (active_inverse2) begin
      timer_inverse2 <= timer_inverse2 + 1'b1;
      if (timer_inverse2 == 4'd15) begin
        pair_inverse2 <= pair_inverse2 + 1'b1;
        active_inverse2 <= pair_inverse2 != 8'(PAIRS2 - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inverse2_start) begin
      step_inverse2 <= inverse2_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass2_start) begin
      ll2_write <= '0;
    end else if (real_pair2 && shrink2 && timer2 == 4'd2) begin
      ll2_write <= ll2_write + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || inverse2_start) begin
      ll2_read <= '0;
    end else if (active_inverse2 && step_inverse2 && timer_inverse2 == 4'd2) begin
      ll2_read <= ll2_read + 1'b1;
    end
  end

  assign inverse2_ll = ll2_queue[ll2_read];

  // hold the shrunk level-2 values for the inverse
  always_ff @(posedge clk) begin
    if (result_valid && result_tag[15]) begin
      case (result_tag[14:13])
        2'd0: inverse2_lh <= result_coef[14:0];
        2'd1: inverse2_hl <= result_coef[14:0];
        default: inverse2_hh <= result_coef[14:0];
      endcase
    end
  end

  // level 1

  // released groups waiting for the shrink
  typedef struct packed {
    logic       first;
    logic       detail;
    logic       bottom_smooth;
    logic       bottom_detail;
    logic [9:0] base_smooth;
    logic [9:0] base_detail;
    logic       bank;
    logic [6:0] noise;
  } group_t;

  function automatic logic [9:0] ring_back(input logic [9:0] pointer, input int words);
    return pointer >= 10'(WORDS1) ? pointer - 10'(WORDS1) : pointer + 10'(words - WORDS1);
  endfunction

  function automatic logic [9:0] ring_ahead(input logic [9:0] base, input int words);
    return base + 10'(WORDS1) >= 10'(words) ? base + 10'(WORDS1) - 10'(words) : base + 10'(WORDS1);
  endfunction

  group_t                   queue [QUEUE_DEPTH];
  logic [1:0]               queue_write;
  logic [1:0]               queue_read;
  logic [2:0]               queue_count;
  logic                     push_before;
  logic                     push_last;
  logic                     pop;
  group_t                   before_group;
  group_t                   last_group;

  // Take the ring bases before the slot's production pass moves the pointers.
  always_comb begin
    before_group.first = release_before_first;
    before_group.detail = 1'b1;
    before_group.bottom_smooth = 1'b1;
    before_group.bottom_detail = release_before_bottom_detail;
    before_group.base_smooth = ring_back(pointer_smooth, RING_SMOOTH_WORDS);
    before_group.base_detail = ring_back(pointer_detail, RING_DETAIL_WORDS);
    before_group.bank = release_bank;
    before_group.noise = release_noise;
    last_group.first = 1'b0;
    last_group.detail = release_last_detail;
    last_group.bottom_smooth = 1'b0;
    last_group.bottom_detail = 1'b0;
    last_group.base_smooth = pointer_smooth;
    last_group.base_detail = pointer_detail;
    last_group.bank = release_bank;
    last_group.noise = release_noise;
  end

  // push the group before the produced row, then the last group one cycle later
  logic push_last_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_last_next <= 1'b0;
    end else begin
      push_last_next <= release_begin && release_last;
    end
  end

  group_t last_group_next;

  always_ff @(posedge clk) begin
    if (release_begin) begin
      last_group_next <= last_group;
    end
  end

  assign push_before = release_begin && release_before;
  assign push_last = push_last_next;

  always_ff @(posedge clk) begin
    if (push_before) begin
      queue[queue_write] <= before_group;
    end else if (push_last) begin
      queue[queue_write] <= last_group_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push_before || push_last) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + 3'(push_before || push_last) - 3'(pop);
    end
  end

  // current group
  logic       busy1;
  group_t     group1;
  logic [9:0] bottom_smooth_base;
  logic [9:0] bottom_detail_base;

  assign pop = !busy1 && queue_count != '0;
  always_ff @(posedge clk) begin
    if (pop) begin
      bottom_smooth_base <= ring_ahead(queue[queue_read].base_smooth, RING_SMOOTH_WORDS);
      bottom_detail_base <= ring_ahead(queue[queue_read].base_detail, RING_DETAIL_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      group1 <= queue[queue_read];
    end
  end

  // fetch ring words k = 0 to 123: the middle row, then the bottom row, then on even k the copy words
  typedef enum logic [2:0] {
    FETCH_MIDDLE,
    FETCH_BOTTOM,
    FETCH_COPY_LOW,
    FETCH_COPY_SMOOTH,
    FETCH_COPY_HIGH,
    FETCH_WAIT,
    FETCH_DONE
  } fetch_t;

  fetch_t     fetch_state;
  logic [6:0] fetch_word;
  logic [1:0] words_held;
  logic [1:0] copies_held;
  logic       middle_ready;
  logic       bottom_ready;
  logic       fetch_bottom;
  logic       fetch_copy;
  logic       read_middle;
  logic       read_bottom;
  logic [2:0] read_copy;
  logic [9:0] middle_smooth_address;
  logic [9:0] middle_detail_address;
  logic [9:0] bottom_smooth_address;
  logic [9:0] bottom_detail_address;

  function automatic logic [9:0] ring_next(input logic [9:0] address, input int words);
    return address == 10'(words - 1) ? '0 : address + 1'b1;
  endfunction

  // Step the ring addresses with the fetched word, from the bases of the group.
  logic word_step;

  assign word_step = fetch_state == FETCH_WAIT && fetch_word != 7'(WORDS1 - 1);

  always_ff @(posedge clk) begin
    if (pop) begin
      middle_smooth_address <= queue[queue_read].base_smooth;
      middle_detail_address <= queue[queue_read].base_detail;
      bottom_smooth_address <= ring_ahead(queue[queue_read].base_smooth, RING_SMOOTH_WORDS);
      bottom_detail_address <= ring_ahead(queue[queue_read].base_detail, RING_DETAIL_WORDS);
    end else if (word_step) begin
      middle_smooth_address <= ring_next(middle_smooth_address, RING_SMOOTH_WORDS);
      middle_detail_address <= ring_next(middle_detail_address, RING_DETAIL_WORDS);
      bottom_smooth_address <= ring_next(bottom_smooth_address, RING_SMOOTH_WORDS);
      bottom_detail_address <= ring_next(bottom_detail_address, RING_DETAIL_WORDS);
    end
  end

  // A ring word may be read once the production pass has written it.
  function automatic logic written(input logic [9:0] base, input logic [9:0] pointer, input logic [6:0] count,
                                   input logic [6:0] word);
    return base != pointer || word < count;
  endfunction

  assign middle_ready = written(group1.base_smooth, pointer_smooth, written_smooth, fetch_word)
                     && (!group1.detail || written(group1.base_detail, pointer_detail, written_detail, fetch_word));
  assign bottom_ready = written(bottom_smooth_base, pointer_smooth, written_smooth, fetch_word)
                     && (!group1.bottom_detail || written(bottom_detail_base, pointer_detail, written_detail, fetch_word));
  assign fetch_bottom = group1.bottom_smooth || group1.bottom_detail;
  assign fetch_copy = !group1.first && !fetch_word[0];

  assign read_middle = busy1 && fetch_state == FETCH_MIDDLE && phase == 2'd1 && words_held != 2'd2 && middle_ready;
  assign read_bottom = busy1 && fetch_state == FETCH_BOTTOM && phase == 2'd1 && bottom_ready;
  assign read_copy[0] = busy1 && fetch_state == FETCH_COPY_LOW && phase == 2'd1;
  assign read_copy[1] = busy1 && fetch_state == FETCH_COPY_SMOOTH && phase == 2'd1;
  assign read_copy[2] = busy1 && fetch_state == FETCH_COPY_HIGH && phase == 2'd1;

  // Step through the reads of one ring word; copies are read only for even words of a group with a row before.
  fetch_t after_bottom;
  fetch_t after_copy_low;
  fetch_t after_copy_smooth;

  assign after_copy_smooth = group1.detail ? FETCH_COPY_HIGH : FETCH_WAIT;
  assign after_copy_low = FETCH_COPY_SMOOTH;
  assign after_bottom = fetch_copy ? (group1.detail ? FETCH_COPY_LOW : FETCH_COPY_SMOOTH) : FETCH_WAIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_DONE;
      fetch_word <= '0;
    end else if (pop) begin
      fetch_state <= FETCH_MIDDLE;
      fetch_word <= '0;
    end else begin
      case (fetch_state)
        FETCH_MIDDLE: begin
          if (read_middle) begin
            fetch_state <= fetch_bottom ? FETCH_BOTTOM : after_bottom;
          end
        end
        FETCH_BOTTOM: begin
          if (read_bottom) begin
            fetch_state <= after_bottom;
          end
        end
        FETCH_COPY_LOW: begin
          if (read_copy[0]) begin
            fetch_state <= after_copy_low;
          end
        end
        FETCH_COPY_SMOOTH: begin
          if (read_copy[1]) begin
            fetch_state <= after_copy_smooth;
          end
        end
        FETCH_COPY_HIGH: begin
          if (read_copy[2]) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (fetch_word == 7'(WORDS1 - 1)) begin
            fetch_state <= FETCH_DONE;
          end else begin
            fetch_state <= FETCH_MIDDLE;
            fetch_word <= fetch_word + 1'b1;
          end
        end
        default: fetch_state <= FETCH_DONE;
      endcase
    end
  end

  // Choose the row by the fetch state rather than by the read, which comes late from the readiness compares
  assign ring_read = read_middle || read_bottom;
  assign ring_read_smooth = fetch_state == FETCH_BOTTOM ? bottom_smooth_address : middle_smooth_address;
  assign ring_read_detail = fetch_state == FETCH_BOTTOM ? bottom_detail_address : middle_detail_address;

  // word buffers, two deep: middle and bottom ring words of the three subbands, and copy words
  logic [2:0][55:0] middle_buffer [2];
  logic [2:0][31:0] bottom_buffer [2];
  logic [2:0][63:0] copy_buffer [2];
  logic             word_in;
  logic             word_out;
  logic             copy_in;
  logic             copy_out;
  logic             middle_due;
  logic             bottom_due;
  logic [2:0]       copy_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_due <= 1'b0;
      bottom_due <= 1'b0;
      copy_due <= '0;
    end else begin
      middle_due <= read_middle;
      bottom_due <= read_bottom;
      copy_due <= read_copy;
    end
  end

  // Count a word in when its last read has returned.
  logic last_of_word;
  logic last_of_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_of_word <= 1'b0;
      last_of_copy <= 1'b0;
    end else begin
      last_of_word <= (read_middle && !fetch_bottom) || read_bottom;
      last_of_copy <= (read_copy[1] && !group1.detail) || read_copy[2];
    end
  end

  logic word_slot;
  logic copy_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      word_slot <= 1'b0;
      copy_slot <= 1'b0;
    end else begin
      if (last_of_word) begin
        word_slot <= !word_slot;
      end
      if (last_of_copy) begin
        copy_slot <= !copy_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (middle_due) begin
      middle_buffer[word_slot] <= ring_rdata;
    end
    if (bottom_due) begin
      for (int band = 0; band < 3; band++) begin
        for (int column = 0; column < 4; column++) begin
          bottom_buffer[word_slot][band][8 * column +: 8] <= quantize(15'(signed'(ring_rdata[band][14 * column +: 14])), 3);
        end
      end
    end
    for (int band = 0; band < 3; band++) begin
      if (copy_due[band]) begin
        copy_buffer[copy_slot][band] <= copy_rdata;
      end
    end
  end

  assign word_in = last_of_word;
  assign copy_in = last_of_copy;

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      words_held <= '0;
      copies_held <= '0;
    end else begin
      words_held <= words_held + 2'(word_in) - 2'(word_out);
      copies_held <= copies_held + 2'(copy_in) - 2'(copy_out);
    end
  end

  // column feeder: column x of the three subbands from the head words
  logic [8:0]       feed_column;
  logic [2:0]       feed_read_slot;
  logic             feed_copy_slot;
  logic             feed_ready;
  logic             feed_mirror;
  column_t          feed [3];
  logic [13:0]      middle_value [3];
  logic [7:0]       bottom_value [3];
  logic [7:0]       copy_value [3];
  logic             bottom1 [3];

  assign feed_mirror = feed_column == 9'(COLUMNS1);
  assign feed_ready = feed_mirror || (words_held != '0 && (group1.first || copies_held != '0));

  always_comb begin
    bottom1[0] = group1.bottom_detail;
    bottom1[1] = group1.bottom_smooth;
    bottom1[2] = group1.bottom_detail;
    for (int band = 0; band < 3; band++) begin
      middle_value[band] = middle_buffer[feed_read_slot[band]][band][14 * feed_column[1:0] +: 14];
      bottom_value[band] = bottom_buffer[feed_read_slot[band]][band][8 * feed_column[1:0] +: 8];
      copy_value[band] = copy_buffer[feed_copy_slot][band][8 * feed_column[2:0] +: 8];
      feed[band].middle = quantize(15'(signed'(middle_value[band])), 3);
      feed[band].bottom = bottom1[band] ? bottom_value[band] : copy_value[band];
      feed[band].top = group1.first ? bottom_value[band] : copy_value[band];
      feed[band].raw = 15'(signed'(middle_value[band]));
    end
  end

  // level-1 windows
  column_t window1_left [3];
  column_t window1_centre [3];
  column_t window1_right [3];
  logic    feed_take;
  logic [8:0] centre1;
  logic [1:0] band1;
  logic       centre_ready;

  always_ff @(posedge clk) begin
    for (int band = 0; band < 3; band++) begin
      if (feed_take) begin
        window1_left[band] <= window1_centre[band];
        window1_centre[band] <= window1_right[band];
        window1_right[band] <= feed_mirror ? window1_centre[band] : feed[band];
      end
    end
  end

  // Release the head words after their last column.
  assign word_out = feed_take && !feed_mirror && feed_column[1:0] == 2'd3;
  assign copy_out = feed_take && !feed_mirror && !group1.first && feed_column[2:0] == 3'd7;

  // Keep one copy of the head slot for each subband, because a single one selects every bit of
  // both word buffers and reached them late; keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      feed_read_slot <= '0;
    end else if (word_out) begin
      feed_read_slot <= ~feed_read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      feed_copy_slot <= 1'b0;
    end else if (copy_out) begin
      feed_copy_slot <= !feed_copy_slot;
    end
  end

  // copy of the middle row, written over the copy of the row before once its word has been fed
  logic [2:0][63:0] collect1;
  logic [2:0][63:0] pending1;
  logic [2:0]       pending1_valid;
  logic [5:0]       pending1_word;
  logic [1:0]       write1_band;
  logic             write1_copy;
  logic [2:0]       present1;

  assign present1 = {group1.detail, 1'b1, group1.detail};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (feed_take && !feed_mirror && feed_column[2:0] == 3'(lane)) begin
        for (int band = 0; band < 3; band++) begin
          collect1[band][8 * lane +: 8] <= feed[band].middle;
        end
      end
    end
  end

  always_comb begin
    write1_band = 2'd0;
    if (pending1_valid[0]) begin
      write1_band = 2'd0;
    end else if (pending1_valid[1]) begin
      write1_band = 2'd1;
    end else begin
      write1_band = 2'd2;
    end
  end

  assign write1_copy = phase == 2'd3 && pending1_valid != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending1_valid <= '0;
    end else begin
      if (write1_copy) begin
        pending1_valid[write1_band] <= 1'b0;
      end
      if (feed_take && !feed_mirror && feed_column[2:0] == 3'd7) begin
        pending1_valid <= present1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_take && !feed_mirror && feed_column[2:0] == 3'd7) begin
      for (int band = 0; band < 3; band++) begin
        pending1[band] <= collect1[band];
        pending1[band][63:56] <= feed[band].middle;
      end
      pending1_word <= feed_column[8:3];
    end
  end

  // centre sequence: push columns 0 and 1, then one column after each centre's starts
  logic       start1;
  logic       last_band;
  logic [1:0] next_band;
  logic       level1_free;

  assign level1_free = phase == 2'd0 && !level2_slot;

  always_comb begin
    next_band = band1 + 1'b1;
    if (band1 == 2'd0) begin
      next_band = 2'd1;
    end else if (band1 == 2'd1) begin
      next_band = group1.detail ? 2'd2 : 2'd3;
    end else begin
      next_band = 2'd3;
    end
  end

  assign last_band = next_band == 2'd3;
  // The last start of a centre also pushes the next column, so it waits for the feeder.
  assign start1 = busy1 && centre_ready && level1_free && (!last_band || centre1 == 9'(COLUMNS1 - 1) || feed_ready);

  // Columns pushed so far: two give centre 0, each further push moves the centre.
  logic [1:0] pushed;

  assign feed_take = busy1 && feed_ready && (pushed != 2'd2 || (start1 && last_band && centre1 != 9'(COLUMNS1 - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy1 <= 1'b0;
      pushed <= '0;
      centre1 <= '0;
      band1 <= '0;
      feed_column <= '0;
    end else if (pop) begin
      busy1 <= 1'b1;
      pushed <= '0;
      centre1 <= '0;
      band1 <= queue[queue_read].detail ? 2'd0 : 2'd1;
      feed_column <= '0;
    end else if (busy1) begin
      if (feed_take) begin
        feed_column <= feed_column + 1'b1;
        if (pushed != 2'd2) begin
          pushed <= pushed + 1'b1;
        end
      end
      if (start1) begin
        if (last_band) begin
          band1 <= group1.detail ? 2'd0 : 2'd1;
          centre1 <= centre1 + 1'b1;
          if (centre1 == 9'(COLUMNS1 - 1)) begin
            busy1 <= 1'b0;
          end
        end else begin
          band1 <= next_band;
        end
      end
    end
  end

  // A centre is ready once its right column has been pushed.
  assign centre_ready = pushed == 2'd2;

  // window of a level-1 start, mirrored at the left edge
  logic [71:0]        window1_packed;
  logic signed [14:0] coef1;
  logic [9:0]         write_address1;
  logic [9:0]         centre_smooth_address;
  logic [9:0]         centre_detail_address;

  always_comb begin
    window1_packed = pack_window(centre1 == '0 ? window1_right[band1] : window1_left[band1],
                                 window1_centre[band1], window1_right[band1]);
    coef1 = window1_centre[band1].raw;
    write_address1 = band1 == 2'd1 ? centre_smooth_address : centre_detail_address;
  end

  // ring word of the centre, stepped when the centre leaves a word
  always_ff @(posedge clk) begin
    if (pop) begin
      centre_smooth_address <= queue[queue_read].base_smooth;
      centre_detail_address <= queue[queue_read].base_detail;
    end else if (start1 && last_band && centre1[1:0] == 2'd3) begin
      centre_smooth_address <= ring_next(centre_smooth_address, RING_SMOOTH_WORDS);
      centre_detail_address <= ring_next(centre_detail_address, RING_DETAIL_WORDS);
    end
  end

  // engine port

  // Tag: level 2 in bit 15, subband in 14:13, last column of a group in 12, column in word in 11:10, ring word in 9:0.
  // The engine registers its inputs, so the start leaves here without a register.
  assign start = start2 || start1;

  always_comb begin
    if (start2) begin
      start_window = window2_packed;
      start_coef = 16'(coef2);
      start_subband = 3'd3 + 3'(start2_band);
      start_bank = bank2;
      start_noise = noise2;
      start_tag = {1'b1, start2_band, 13'(start2_centre)};
    end else begin
      start_window = window1_packed;
      start_coef = 16'(coef1);
      start_subband = 3'(band1);
      start_bank = group1.bank;
      start_noise = group1.noise;
      start_tag = {1'b0, band1, centre1 == 9'(COLUMNS1 - 1) && last_band, centre1[1:0], write_address1};
    end
  end

  // level-1 results: collect four shrunk values of a ring word, then write it in phase 2
  logic [2:0][55:0] shrunk_word;
  logic [2:0][9:0]  write_address;
  logic [2:0]       write_due;
  logic [2:0]       write_last;
  logic [1:0]       result_band;

  assign result_band = result_tag[14:13];

  always_ff @(posedge clk) begin
    for (int band = 0; band < 3; band++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (result_valid && !result_tag[15] && result_band == 2'(band) && result_tag[11:10] == 2'(lane)) begin
          shrunk_word[band][14 * lane +: 14] <= result_coef[13:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_due <= '0;
      write_last <= '0;
    end else begin
      for (int band = 0; band < 3; band++) begin
        if (ring_write[band]) begin
          write_due[band] <= 1'b0;
          write_last[band] <= 1'b0;
        end
      end
      if (result_valid && !result_tag[15] && result_tag[11:10] == 2'd3) begin
        write_due[result_band] <= 1'b1;
        write_last[result_band] <= result_tag[12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && !result_tag[15] && result_tag[11:10] == 2'd3) begin
      write_address[result_band] <= result_tag[9:0];
    end
  end

  // Results come in phase 0, so a word is written two cycles after its last value, before the next
  // value of that subband can arrive.
  assign ring_write = phase == 2'd2 ? write_due : '0;
  assign ring_write_address = write_address;
  assign ring_wdata = shrunk_word;

  // The group's last start carries the flag, and its result is the last of the group to return.
  assign group_done = (ring_write & write_last) != '0;

  // copy macro port

  always_comb begin
    copy_ce = 1'b0;
    copy_we = 1'b0;
    copy_address = '0;
    copy_wdata = '0;
    if (copy2_read_low) begin
      copy_ce = 1'b1;
      copy_address = 8'(COPY2_LOW_BASE) + 8'(copy2_word);
    end else if (copy2_read_high) begin
      copy_ce = 1'b1;
      copy_address = 8'(COPY2_HIGH_BASE) + 8'(copy2_word);
    end else if (copy2_write_low) begin
      copy_ce = 1'b1;
      copy_we = 1'b1;
      copy_address = 8'(COPY2_LOW_BASE) + 8'(copy2_written);
      copy_wdata = collect2_low;
    end else if (copy2_write_high) begin
      copy_ce = 1'b1;
      copy_we = 1'b1;
      copy_address = 8'(COPY2_HIGH_BASE) + 8'(copy2_written);
      copy_wdata = pending2_high;
    end else if (read_copy != '0) begin
      copy_ce = 1'b1;
      copy_address = 8'(COPY1_BASE) + 8'(62 * (read_copy[1] ? 1 : read_copy[2] ? 2 : 0)) + 8'(fetch_word[6:1]);
    end else if (write1_copy) begin
      copy_ce = 1'b1;
      copy_we = 1'b1;
      copy_address = 8'(COPY1_BASE) + 8'(62 * int'(write1_band)) + 8'(pending1_word);
      copy_wdata = pending1[write1_band];
    end
  end

  // check phases, ranges and the backlog bound
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(start2 && phase != 2'd0))
        else $error("shrink_scheduler: level-2 start outside phase 0");
      assert (!((copy2_read_low || copy2_read_high) && phase != 2'd0))
        else $error("shrink_scheduler: level-2 copy read outside phase 0");
      assert (!((copy2_write_low || copy2_write_high) && phase != 2'd2))
        else $error("shrink_scheduler: level-2 copy write outside phase 2");
      assert (!(read_copy != '0 && phase != 2'd1))
        else $error("shrink_scheduler: level-1 copy read outside phase 1");
      assert (!(ring_read && phase != 2'd1))
        else $error("shrink_scheduler: ring read outside phase 1");
      assert (!(copy_ce && copy_address > 8'd247))
        else $error("shrink_scheduler: copy address %0d out of range", copy_address);
      assert (queue_count <= 3'd3)
        else $error("shrink_scheduler: level-1 backlog of %0d groups exceeds the bound of 3", queue_count);
      assert (!(push_before && push_last))
        else $error("shrink_scheduler: two groups pushed in one cycle");
      assert (!(result_valid && !result_tag[15] && result_tag[11:10] == 2'd3 && write_due[result_band] && !ring_write[result_band]))
        else $error("shrink_scheduler: ring write-back overrun");
      assert (!(feed_take && feed_mirror && pushed != 2'd2))
        else $error("shrink_scheduler: mirror column before the window is full");
    end
  end

endmodule
