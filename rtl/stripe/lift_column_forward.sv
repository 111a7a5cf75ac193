// Forward 5/3 column lifting
module lift_column_forward #(
  parameter int PAIRS = 496,
  parameter int PERIOD = 8,
  parameter int LOW_BITS = 14,
  parameter int HIGH_BITS = 13,
  parameter int LOW_SMOOTH_BITS = 14,
  parameter int LOW_DETAIL_BITS = 14,
  parameter int HIGH_SMOOTH_BITS = 14,
  parameter int HIGH_DETAIL_BITS = 14,
  parameter int EXTRA_BITS = 0,
  localparam int ADDRESS_BITS = $clog2(PAIRS),
  localparam int EXTRA_WIDTH = EXTRA_BITS > 0 ? EXTRA_BITS : 1
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // pass control, sampled with pass_start
  input  logic                               pass_start,
  input  logic                               pass_produce,
  input  logic                               pass_final_even,
  input  logic                               pass_final_odd,
  input  logic                               pass_store_even,
  input  logic                               pass_store_odd,
  input  logic                               pass_first,

  // live row, sampled in the cycle of each pair's state read
  input  logic signed [LOW_BITS-1:0]         row_low,
  input  logic signed [HIGH_BITS-1:0]        row_high,

  // raw details of the row before, three cycles after the state read
  input  logic signed [LOW_DETAIL_BITS-1:0]  previous_low,
  input  logic signed [HIGH_DETAIL_BITS-1:0] previous_high,

  // state memory, read in the pair's first cycle and written two cycles later
  output logic                               state_ce,
  output logic                               state_we,
  output logic [ADDRESS_BITS-1:0]            state_address,
  output logic [63:0]                        state_wdata,
  input  logic [63:0]                        state_rdata,

  // extra state bits owned by the caller, read and written two cycles after the state read
  output logic [EXTRA_WIDTH-1:0]             extra_read,
  input  logic [EXTRA_WIDTH-1:0]             extra_write,

  // produced row, six cycles after the state read
  output logic                               out_valid,
  output logic                               out_detail_valid,
  output logic [ADDRESS_BITS-1:0]            out_index,
  output logic signed [LOW_SMOOTH_BITS-1:0]  out_low_smooth,
  output logic signed [LOW_DETAIL_BITS-1:0]  out_low_detail,
  output logic signed [HIGH_SMOOTH_BITS-1:0] out_high_smooth,
  output logic signed [HIGH_DETAIL_BITS-1:0] out_high_detail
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

  // internal widths
  localparam int WORK_BITS = (LOW_BITS > HIGH_BITS ? LOW_BITS : HIGH_BITS) + 3;
  localparam int TIMER_BITS = $clog2(PERIOD);
  localparam int STATE_BITS = 2 * (LOW_BITS + HIGH_BITS);
  localparam int LOW_EVEN = 0;
  localparam int HIGH_EVEN = LOW_BITS;
  localparam int LOW_ODD = LOW_BITS + HIGH_BITS;
  localparam int HIGH_ODD = 2 * LOW_BITS + HIGH_BITS;
  localparam logic [ADDRESS_BITS-1:0] LAST_PAIR = ADDRESS_BITS'(PAIRS - 1);

  typedef logic signed [WORK_BITS-1:0] work_t;

  // pass mode
  logic mode_produce;
  logic mode_final_even;
  logic mode_final_odd;
  logic mode_store_even;
  logic mode_store_odd;
  logic mode_first;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      mode_produce <= pass_produce;
      mode_final_even <= pass_final_even;
      mode_final_odd <= pass_final_odd;
      mode_store_even <= pass_store_even;
      mode_store_odd <= pass_store_odd;
      mode_first <= pass_first;
    end
  end

  // pair timing
  logic                    active;
  logic [TIMER_BITS-1:0]   timer;
  logic [ADDRESS_BITS-1:0] pair;
  logic                    launch;

  assign launch = active && timer == '0;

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

  // stage 0: state read and live row
  logic                    read_valid;
  logic [ADDRESS_BITS-1:0] read_pair;
  logic                    fetch_valid;
  logic [ADDRESS_BITS-1:0] fetch_pair;
  work_t                   fetch_low;
  work_t                   fetch_high;

  assign read_valid = launch;
  assign read_pair = pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_pair <= read_pair;
    fetch_low <= WORK_BITS'(row_low);
    fetch_high <= WORK_BITS'(row_high);
  end

  // stage 1: register the macro output
  logic                    state_valid;
  logic [ADDRESS_BITS-1:0] state_pair;
  logic [STATE_BITS-1:0]   state_word;
  work_t                   state_live_low;
  work_t                   state_live_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    state_pair <= fetch_pair;
    state_word <= state_rdata[STATE_BITS-1:0];
    state_live_low <= fetch_low;
    state_live_high <= fetch_high;
  end

  if (EXTRA_BITS > 0) begin : g_extra_read
    always_ff @(posedge clk) begin
      extra_read <= state_rdata[63 -: EXTRA_BITS];
    end
  end else begin : g_no_extra_read
    assign extra_read = '0;
  end

  // unpack the kept rows
  work_t even_low;
  work_t even_high;
  work_t odd_low;
  work_t odd_high;

  assign even_low = WORK_BITS'(signed'(state_word[LOW_EVEN +: LOW_BITS]));
  assign even_high = WORK_BITS'(signed'(state_word[HIGH_EVEN +: HIGH_BITS]));
  assign odd_low = WORK_BITS'(signed'(state_word[LOW_ODD +: LOW_BITS]));
  assign odd_high = WORK_BITS'(signed'(state_word[HIGH_ODD +: HIGH_BITS]));

  // stage 2: neighbour sum, with x[N] := x[N-2] for the last row of an even height
  logic                    sum_valid;
  logic [ADDRESS_BITS-1:0] sum_pair;
  work_t                   sum_low;
  work_t                   sum_high;
  work_t                   sum_odd_low;
  work_t                   sum_odd_high;
  work_t                   sum_even_low;
  work_t                   sum_even_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= state_valid;
    end
  end

  // Choose after the adder, because the pass mode reaches every bit of both sums late
  always_ff @(posedge clk) begin
    sum_pair <= state_pair;
    sum_low <= mode_final_even ? even_low <<< 1 : even_low + state_live_low;
    sum_high <= mode_final_even ? even_high <<< 1 : even_high + state_live_high;
    sum_odd_low <= odd_low;
    sum_odd_high <= odd_high;
    sum_even_low <= even_low;
    sum_even_high <= even_high;
  end

  // Write the next state word as soon as the old one is in, keeping the other row of the word, and in every
  // pass when the caller keeps extra bits in it, so that they can change in a pass that stores no row.
  logic                  write_state;
  logic [STATE_BITS-1:0] next_state;

  assign write_state = mode_store_even || mode_store_odd || EXTRA_BITS > 0;

  always_comb begin
    next_state = state_word;
    if (mode_store_even) begin
      next_state[LOW_EVEN +: LOW_BITS] = state_live_low[LOW_BITS-1:0];
      next_state[HIGH_EVEN +: HIGH_BITS] = state_live_high[HIGH_BITS-1:0];
    end
    if (mode_store_odd) begin
      next_state[LOW_ODD +: LOW_BITS] = state_live_low[LOW_BITS-1:0];
      next_state[HIGH_ODD +: HIGH_BITS] = state_live_high[HIGH_BITS-1:0];
    end
    state_wdata = 64'(next_state);
    if (EXTRA_BITS > 0) begin
      state_wdata[63 -: EXTRA_WIDTH] = extra_write;
    end
  end

  assign state_we = state_valid && write_state;

  // stage 3: detail, and the neighbour details with d[-1] := d[0] on row 0 and d[ns-1] := d[ns-2] for odd
  // heights, chosen here so that stage 4 holds one adder
  logic                    detail_valid;
  logic [ADDRESS_BITS-1:0] detail_pair;
  work_t                   detail_low;
  work_t                   detail_high;
  work_t                   detail_even_low;
  work_t                   detail_even_high;
  work_t                   detail_left_low;
  work_t                   detail_left_high;
  work_t                   detail_right_low;
  work_t                   detail_right_high;
  work_t                   new_detail_low;
  work_t                   new_detail_high;
  work_t                   previous_detail_low;
  work_t                   previous_detail_high;

  assign new_detail_low = sum_odd_low - (sum_low >>> 1);
  assign new_detail_high = sum_odd_high - (sum_high >>> 1);
  assign previous_detail_low = WORK_BITS'(previous_low);
  assign previous_detail_high = WORK_BITS'(previous_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detail_valid <= 1'b0;
    end else begin
      detail_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    detail_pair <= sum_pair;
    detail_low <= new_detail_low;
    detail_high <= new_detail_high;
    detail_even_low <= sum_even_low;
    detail_even_high <= sum_even_high;
    detail_left_low <= mode_first ? new_detail_low : previous_detail_low;
    detail_left_high <= mode_first ? new_detail_high : previous_detail_high;
    detail_right_low <= mode_final_odd ? previous_detail_low : new_detail_low;
    detail_right_high <= mode_final_odd ? previous_detail_high : new_detail_high;
  end

  // stage 4: neighbour sum
  logic                    total_valid;
  logic [ADDRESS_BITS-1:0] total_pair;
  work_t                   total_low;
  work_t                   total_high;
  work_t                   total_detail_low;
  work_t                   total_detail_high;
  work_t                   total_even_low;
  work_t                   total_even_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= detail_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_pair <= detail_pair;
    total_low <= detail_left_low + detail_right_low + WORK_BITS'(2);
    total_high <= detail_left_high + detail_right_high + WORK_BITS'(2);
    total_detail_low <= detail_low;
    total_detail_high <= detail_high;
    total_even_low <= detail_even_low;
    total_even_high <= detail_even_high;
  end

  // stage 5: smooth and output
  logic compute;

  assign compute = mode_produce || mode_final_even || mode_final_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_detail_valid <= 1'b0;
    end else begin
      out_valid <= total_valid && compute;
      out_detail_valid <= total_valid && compute && !mode_final_odd;
    end
  end

  always_ff @(posedge clk) begin
    out_index <= total_pair;
    out_low_smooth <= LOW_SMOOTH_BITS'(total_even_low + (total_low >>> 2));
    out_low_detail <= LOW_DETAIL_BITS'(total_detail_low);
    out_high_smooth <= HIGH_SMOOTH_BITS'(total_even_high + (total_high >>> 2));
    out_high_detail <= HIGH_DETAIL_BITS'(total_detail_high);
  end

  // macro port: read in the pair's first cycle, write two cycles later
  assign state_ce = read_valid || state_we;
  assign state_address = state_we ? state_pair : read_pair;

  // check pass spacing and port use
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(pass_start && active))
        else $error("lift_column_forward: pass started while a pass runs");
      assert (!(read_valid && state_we))
        else $error("lift_column_forward: state read and write in one cycle");
      assert (!(state_ce && state_address > LAST_PAIR))
        else $error("lift_column_forward: state address %0d out of range", state_address);
      assert (!(pass_start && pass_produce && !pass_store_even))
        else $error("lift_column_forward: a produced row must store its live row as the even row");
      assert (!(pass_start && (pass_produce + pass_final_even + pass_final_odd > 2'd1)))
        else $error("lift_column_forward: more than one computation in a pass");
    end
  end

endmodule
