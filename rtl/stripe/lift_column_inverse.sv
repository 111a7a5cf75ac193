// Inverse 5/3 column lifting
module lift_column_inverse #(
  parameter int PAIRS = 248,
  parameter int PERIOD = 16,
  parameter int PAIRS_PER_WORD = 1,
  parameter bit STORE_DETAIL = 1'b1,
  parameter int SMOOTH_LOW_BITS = 14,
  parameter int SMOOTH_HIGH_BITS = 15,
  parameter int DETAIL_LOW_BITS = 15,
  parameter int DETAIL_HIGH_BITS = 15,
  parameter int KEPT_LOW_BITS = 15,
  parameter int KEPT_HIGH_BITS = 15,
  parameter int OUT_LOW_BITS = 15,
  parameter int OUT_HIGH_BITS = 16,
  localparam int PAIR_ADDRESS_BITS = $clog2(PAIRS),
  localparam int WORD_ADDRESS_BITS = $clog2(PAIRS / PAIRS_PER_WORD)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // pass control, sampled with pass_start
  input  logic                               pass_start,
  input  logic                               pass_step,
  input  logic                               pass_first,
  input  logic                               pass_final_odd,
  input  logic                               pass_phantom,
  input  logic                               pass_rerun,

  // shrunk row, two cycles after each pair's state read
  input  logic signed [SMOOTH_LOW_BITS-1:0]  smooth_low,
  input  logic signed [SMOOTH_HIGH_BITS-1:0] smooth_high,
  input  logic signed [DETAIL_LOW_BITS-1:0]  detail_low,
  input  logic signed [DETAIL_HIGH_BITS-1:0] detail_high,

  // details of the row before, when they are not kept here, two cycles after the read
  input  logic signed [DETAIL_LOW_BITS-1:0]  previous_low,
  input  logic signed [DETAIL_HIGH_BITS-1:0] previous_high,

  // state memory, read in the pair's first cycle and written six cycles later
  output logic                               state_ce,
  output logic                               state_we,
  output logic [WORD_ADDRESS_BITS-1:0]       state_address,
  output logic [63:0]                        state_wdata,
  input  logic [63:0]                        state_rdata,

  // pair whose inputs are taken in this cycle
  output logic                               input_valid,
  output logic [PAIR_ADDRESS_BITS-1:0]       input_pair,

  // rebuilt row, five cycles after the read
  output logic                               out_valid,
  output logic                               out_first,
  output logic [PAIR_ADDRESS_BITS-1:0]       out_index,
  output logic signed [OUT_LOW_BITS-1:0]     out_low,
  output logic signed [OUT_HIGH_BITS-1:0]    out_high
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

  // internal widths and the kept word of one pair
  localparam int WORK_BITS = (OUT_LOW_BITS > OUT_HIGH_BITS ? OUT_LOW_BITS : OUT_HIGH_BITS) + 3;
  localparam int TIMER_BITS = $clog2(PERIOD);
  localparam int KEPT_BITS = KEPT_LOW_BITS + KEPT_HIGH_BITS;
  localparam int ENTRY_BITS = KEPT_BITS + (STORE_DETAIL ? DETAIL_LOW_BITS + DETAIL_HIGH_BITS : 0);
  localparam int WORD_BITS = ENTRY_BITS * PAIRS_PER_WORD;
  localparam int LOW_KEPT = 0;
  localparam int HIGH_KEPT = KEPT_LOW_BITS;
  localparam int LOW_DETAIL = KEPT_BITS;
  localparam int HIGH_DETAIL = KEPT_BITS + DETAIL_LOW_BITS;
  localparam int SELECT_BITS = PAIRS_PER_WORD > 1 ? $clog2(PAIRS_PER_WORD) : 1;
  localparam logic [PAIR_ADDRESS_BITS-1:0] LAST_PAIR = PAIR_ADDRESS_BITS'(PAIRS - 1);

  typedef logic signed [WORK_BITS-1:0] work_t;

  // pass mode
  logic mode_step;
  logic mode_first;
  logic mode_final_odd;
  logic mode_phantom;
  logic mode_rerun;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      mode_step <= pass_step;
      mode_first <= pass_first;
      mode_final_odd <= pass_final_odd;
      mode_phantom <= pass_phantom;
      mode_rerun <= pass_rerun;
    end
  end

  // pair timing
  logic                         active;
  logic [TIMER_BITS-1:0]        timer;
  logic [PAIR_ADDRESS_BITS-1:0] pair;
  logic                         launch;
  logic [SELECT_BITS-1:0]       launch_select;

  assign launch = active && timer == '0;

  if (PAIRS_PER_WORD > 1) begin : g_select
    assign launch_select = pair[SELECT_BITS-1:0];
  end else begin : g_no_select
    assign launch_select = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      timer <= '0;
      pair <= '0;
    end else if (pass_start) begin
      active <= 1'b1;
      timer <= '0;
      pair <= '0;
    end else if (active) begin
      timer <= timer + 1'b1;
      if (timer == TIMER_BITS'(PERIOD - 1)) begin
        pair <= pair + 1'b1;
        active <= pair != LAST_PAIR;
      end
    end
  end

  // Read a word at its first pair only; later pairs of the word use the held copy.
  logic read_valid;

  assign read_valid = launch && launch_select == '0;

  // stage 0 and 1: macro read, then register its output
  logic                         fetch_valid;
  logic [PAIR_ADDRESS_BITS-1:0] fetch_pair;
  logic [SELECT_BITS-1:0]       fetch_select;
  logic                         fetch_read;
  logic                         held_valid;
  logic [PAIR_ADDRESS_BITS-1:0] held_pair;
  logic [SELECT_BITS-1:0]       held_select;
  logic [WORD_BITS-1:0]         held_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      fetch_valid <= launch;
      held_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_pair <= pair;
    fetch_select <= launch_select;
    fetch_read <= read_valid;
    held_pair <= fetch_pair;
    held_select <= fetch_select;
    if (fetch_read) begin
      held_word <= state_rdata[WORD_BITS-1:0];
    end
  end

  assign input_valid = held_valid;
  assign input_pair = held_pair;

  // select the pair's entry
  logic [ENTRY_BITS-1:0] entry;
  work_t                 kept_low;
  work_t                 kept_high;
  work_t                 stored_low;
  work_t                 stored_high;

  assign entry = held_word[held_select * ENTRY_BITS +: ENTRY_BITS];
  assign kept_low = WORK_BITS'(signed'(entry[LOW_KEPT +: KEPT_LOW_BITS]));
  assign kept_high = WORK_BITS'(signed'(entry[HIGH_KEPT +: KEPT_HIGH_BITS]));

  if (STORE_DETAIL) begin : g_stored_detail
    assign stored_low = WORK_BITS'(signed'(entry[LOW_DETAIL +: DETAIL_LOW_BITS]));
    assign stored_high = WORK_BITS'(signed'(entry[HIGH_DETAIL +: DETAIL_HIGH_BITS]));
  end else begin : g_input_detail
    assign stored_low = WORK_BITS'(previous_low);
    assign stored_high = WORK_BITS'(previous_high);
  end

  // stage 2: neighbour details, with d[-1] := d[0] on row 0 and d[ns-1] := d[ns-2] for odd heights
  logic                         total_valid;
  logic [PAIR_ADDRESS_BITS-1:0] total_pair;
  logic [SELECT_BITS-1:0]       total_select;
  work_t                        total_low;
  work_t                        total_high;
  work_t                        total_smooth_low;
  work_t                        total_smooth_high;
  work_t                        total_detail_low;
  work_t                        total_detail_high;
  work_t                        total_previous_low;
  work_t                        total_previous_high;
  work_t                        total_kept_low;
  work_t                        total_kept_high;
  work_t                        left_low;
  work_t                        left_high;
  work_t                        right_low;
  work_t                        right_high;

  assign left_low = mode_first ? WORK_BITS'(detail_low) : stored_low;
  assign left_high = mode_first ? WORK_BITS'(detail_high) : stored_high;
  assign right_low = mode_final_odd ? stored_low : WORK_BITS'(detail_low);
  assign right_high = mode_final_odd ? stored_high : WORK_BITS'(detail_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_pair <= held_pair;
    total_select <= held_select;
    total_low <= left_low + right_low + WORK_BITS'(2);
    total_high <= left_high + right_high + WORK_BITS'(2);
    total_smooth_low <= WORK_BITS'(smooth_low);
    total_smooth_high <= WORK_BITS'(smooth_high);
    total_detail_low <= WORK_BITS'(detail_low);
    total_detail_high <= WORK_BITS'(detail_high);
    total_previous_low <= stored_low;
    total_previous_high <= stored_high;
    total_kept_low <= kept_low;
    total_kept_high <= kept_high;
  end

  // stage 3: even row
  logic                         even_valid;
  logic [PAIR_ADDRESS_BITS-1:0] even_pair;
  logic [SELECT_BITS-1:0]       even_select;
  work_t                        even_low;
  work_t                        even_high;
  work_t                        even_detail_low;
  work_t                        even_detail_high;
  work_t                        even_kept_low;
  work_t                        even_kept_high;
  work_t                        even_partial_low;
  work_t                        even_partial_high;
  work_t                        even_mirror_low;
  work_t                        even_mirror_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
    end else begin
      even_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    even_pair <= total_pair;
    even_select <= total_select;
    even_low <= total_smooth_low - (total_low >>> 2);
    even_high <= total_smooth_high - (total_high >>> 2);
    even_detail_low <= total_detail_low;
    even_detail_high <= total_detail_high;
    even_kept_low <= total_kept_low;
    even_kept_high <= total_kept_high;
    even_partial_low <= (total_previous_low <<< 1) + total_kept_low;
    even_partial_high <= (total_previous_high <<< 1) + total_kept_high;
    even_mirror_low <= total_previous_low + total_kept_low;
    even_mirror_high <= total_previous_high + total_kept_high;
  end

  // stage 4: odd row before the new even row, or the kept row again; a frame's first step may share its
  // pass with the frame before's mirrored last row, which it emits while it keeps its own even row

  logic emit;
  work_t odd_sum_low;
  work_t odd_sum_high;

  assign emit = mode_rerun || mode_phantom || (mode_step && !mode_first);

  // Fold the floor into one sum, d + floor((a + b)/2) = floor((2d + a + b)/2), with 2d + a from the stage
  // before, to keep one adder in the stage.
  // The last odd row of an even height mirrors x[N] := x[N-2], so it is the kept row plus its detail.
  assign odd_sum_low = mode_phantom ? even_mirror_low : (even_partial_low + even_low) >>> 1;
  assign odd_sum_high = mode_phantom ? even_mirror_high : (even_partial_high + even_high) >>> 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= even_valid && emit;
      out_first <= even_valid && emit && even_pair == '0;
    end
  end

  always_ff @(posedge clk) begin
    out_index <= even_pair;
    if (mode_rerun) begin
      out_low <= OUT_LOW_BITS'(even_kept_low);
      out_high <= OUT_HIGH_BITS'(even_kept_high);
    end else begin
      out_low <= OUT_LOW_BITS'(odd_sum_low);
      out_high <= OUT_HIGH_BITS'(odd_sum_high);
    end
  end

  // new kept entry, collected over the pairs of a word
  logic [ENTRY_BITS-1:0]        new_entry;
  logic [WORD_BITS-1:0]         collected;
  logic [WORD_BITS-1:0]         next_collected;
  logic                         write_due;
  logic [WORD_ADDRESS_BITS-1:0] write_word;

  if (STORE_DETAIL) begin : g_entry_detail
    assign new_entry = {even_detail_high[DETAIL_HIGH_BITS-1:0], even_detail_low[DETAIL_LOW_BITS-1:0],
                        even_high[KEPT_HIGH_BITS-1:0], even_low[KEPT_LOW_BITS-1:0]};
  end else begin : g_entry_kept
    assign new_entry = {even_high[KEPT_HIGH_BITS-1:0], even_low[KEPT_LOW_BITS-1:0]};
  end

  // Decode the entry instead of writing a part-select at a variable base, because Yosys reads such a
  // target as a shift by a negative amount, which a simulation of its Verilog output gets wrong.
  always_comb begin
    next_collected = collected;
    for (int lane = 0; lane < PAIRS_PER_WORD; lane++) begin
      if (even_select == SELECT_BITS'(lane)) begin
        next_collected[lane * ENTRY_BITS +: ENTRY_BITS] = new_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (even_valid) begin
      collected <= next_collected;
    end
  end

  // Steps keep their even row; a phantom step or a rerun leaves the memory alone.
  logic                         collect_due;
  logic [WORD_ADDRESS_BITS-1:0] collect_word;
  logic [WORD_BITS-1:0]         collect_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_due <= 1'b0;
      write_due <= 1'b0;
    end else begin
      collect_due <= even_valid && mode_step && even_select == SELECT_BITS'(PAIRS_PER_WORD - 1);
      write_due <= collect_due;
    end
  end

  always_ff @(posedge clk) begin
    collect_word <= WORD_ADDRESS_BITS'(even_pair / PAIRS_PER_WORD);
    collect_data <= next_collected;
    write_word <= collect_word;
    state_wdata <= 64'(collect_data);
  end

  // macro port: read in the word's first pair, write six cycles after its last pair's read
  assign state_we = write_due;
  assign state_ce = read_valid || write_due;
  assign state_address = write_due ? write_word : WORD_ADDRESS_BITS'(pair / PAIRS_PER_WORD);

  // check pass spacing and port use
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(pass_start && active))
        else $error("lift_column_inverse: pass started while a pass runs");
      assert (!(read_valid && write_due))
        else $error("lift_column_inverse: state read and write in one cycle");
      assert (!(state_ce && state_address > WORD_ADDRESS_BITS'(PAIRS / PAIRS_PER_WORD - 1)))
        else $error("lift_column_inverse: state address %0d out of range", state_address);
      assert (!(pass_start && (pass_step + pass_phantom + pass_rerun != 2'd1) && !(pass_step && pass_first && pass_phantom && !pass_rerun)))
        else $error("lift_column_inverse: a pass needs one of step, phantom and rerun, or a first step with a phantom");
    end
  end

endmodule
