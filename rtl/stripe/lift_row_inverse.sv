// Inverse 5/3 row lifting
module lift_row_inverse #(
  parameter int SAMPLES = 992,
  parameter int SMOOTH_BITS = 14,
  parameter int DETAIL_BITS = 13,
  localparam int OUT_BITS = (SMOOTH_BITS > DETAIL_BITS ? SMOOTH_BITS : DETAIL_BITS) + 1,
  localparam int PAIRS = SAMPLES / 2,
  localparam int PAIR_BITS = $clog2(PAIRS),
  localparam int INDEX_BITS = $clog2(SAMPLES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          in_valid,
  input  logic signed [SMOOTH_BITS-1:0] in_smooth,
  input  logic signed [DETAIL_BITS-1:0] in_detail,
  input  logic                          in_first,
  output logic                          out_valid,
  output logic signed [OUT_BITS-1:0]    out_data,
  output logic [INDEX_BITS-1:0]         out_index,
  output logic                          out_first,
  output logic                          out_last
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
  localparam int EVEN_SUM_BITS = (SMOOTH_BITS + 1 > DETAIL_BITS ? SMOOTH_BITS + 2 : DETAIL_BITS + 1) + 1;
  localparam int ODD_SUM_BITS = OUT_BITS + 2;
  localparam logic [PAIR_BITS-1:0] LAST_PAIR = PAIR_BITS'(PAIRS - 1);

  // input register
  logic                          input_valid;
  logic signed [SMOOTH_BITS-1:0] input_smooth;
  logic signed [DETAIL_BITS-1:0] input_detail;
  logic                          input_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_smooth <= in_smooth;
    input_detail <= in_detail;
    input_first <= in_first;
  end

  // pair position in the row
  logic [PAIR_BITS-1:0] pair_count;
  logic                 count_last;
  logic [PAIR_BITS-1:0] next_count;
  logic                 pair_first;
  logic                 pair_last;

  // Decode the position from registered flags, so the selects below start at a register.
  assign pair_first = input_first;
  assign pair_last = !input_first && count_last;
  assign next_count = pair_last ? '0 : (input_first ? '0 : pair_count) + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= '0;
      count_last <= 1'b0;
    end else if (input_valid) begin
      pair_count <= next_count;
      count_last <= next_count == LAST_PAIR;
    end
  end

  // stage 1: even sample
  logic signed [DETAIL_BITS-1:0]   detail_previous;
  logic signed [DETAIL_BITS-1:0]   detail_left;
  logic signed [EVEN_SUM_BITS-1:0] even_sum;

  logic                            even_valid;
  logic                            even_first;
  logic                            even_last;
  logic signed [OUT_BITS-1:0]      even;
  logic signed [DETAIL_BITS-1:0]   even_detail_left;

  // Mirror d[-1] := d[0] on the first pair.
  assign detail_left = pair_first ? input_detail : detail_previous;

  // Fold the rounding into the sum: s - floor((a+b+2)/4) = floor((4s - a - b + 1)/4).
  assign even_sum = EVEN_SUM_BITS'(signed'({input_smooth, 2'b01}))
                  - EVEN_SUM_BITS'(detail_left)
                  - EVEN_SUM_BITS'(input_detail);

  always_ff @(posedge clk) begin
    if (input_valid) begin
      detail_previous <= input_detail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
    end else begin
      even_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    even_first <= pair_first;
    even_last <= pair_last;
    even <= OUT_BITS'(even_sum >>> 2);
    even_detail_left <= detail_left;
  end

  // stage 2: odd samples on both sides
  logic signed [OUT_BITS-1:0]     even_previous;
  logic signed [ODD_SUM_BITS-1:0] odd_sum;

  logic                           odd_valid;
  logic                           odd_first;
  logic                           odd_last;
  logic signed [OUT_BITS-1:0]     odd_before;
  logic signed [OUT_BITS-1:0]     odd_after;

  // Fold the floor into one sum: d + floor((a+b)/2) = floor((2d + a + b)/2).
  assign odd_sum = ODD_SUM_BITS'(signed'({even_detail_left, 1'b0}))
                 + ODD_SUM_BITS'(even_previous)
                 + ODD_SUM_BITS'(even);

  always_ff @(posedge clk) begin
    if (even_valid) begin
      even_previous <= even;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_valid <= 1'b0;
    end else begin
      odd_valid <= even_valid;
    end
  end

  always_ff @(posedge clk) begin
    odd_first <= even_first;
    odd_last <= even_last;
  end

  // Skip pair 0, which has no odd sample before it, so the last pair's x[N-1] survives the next row's pair 0.
  // With x[N] := x[N-2] the last odd sample is d[n] + x[2n], and d[n] is still the kept detail here.
  always_ff @(posedge clk) begin
    if (even_valid && !even_first) begin
      odd_before <= OUT_BITS'(odd_sum >>> 1);
      odd_after <= OUT_BITS'(detail_previous) + even;
    end
  end

  // stage 3: sample order
  logic emit_before;
  logic emit_even;
  logic emit_even_first;
  logic emit_even_last;
  logic emit_after;
  logic emit_any;

  // Pair n sends x[2n-1] first, x[2n] in the next cycle, and on the last pair x[2n+1] after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_before <= 1'b0;
      emit_even <= 1'b0;
      emit_after <= 1'b0;
    end else begin
      emit_before <= even_valid && !even_first;
      emit_even <= odd_valid;
      emit_after <= emit_even && emit_even_last;
    end
  end

  always_ff @(posedge clk) begin
    emit_even_first <= odd_first;
    emit_even_last <= odd_last;
  end

  assign emit_any = emit_before || emit_even || emit_after;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= emit_any;
      out_first <= emit_even && emit_even_first;
      out_last <= emit_after;
    end
  end

  // The kept even sample is still x[2n] here, because the next pair reaches stage 2 one cycle later.
  always_ff @(posedge clk) begin
    if (emit_before) begin
      out_data <= odd_before;
    end else if (emit_even) begin
      out_data <= even_previous;
    end else begin
      out_data <= odd_after;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_even && emit_even_first) begin
      out_index <= '0;
    end else if (emit_any) begin
      out_index <= out_index + 1'b1;
    end
  end

  // check input spacing and row length
  logic input_valid_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_previous <= 1'b0;
    end else begin
      input_valid_previous <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && input_valid) begin
      assert (!input_valid_previous)
        else $error("lift_row_inverse: pairs less than two cycles apart");
      assert (input_first == (pair_count == '0))
        else $error("lift_row_inverse: row is not %0d pairs long", PAIRS);
    end
  end

  // check sample order
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(emit_before && (emit_even || emit_after)) && !(emit_even && emit_after))
        else $error("lift_row_inverse: two samples due in one cycle");
    end
  end

endmodule
