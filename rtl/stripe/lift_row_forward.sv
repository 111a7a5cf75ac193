// Forward 5/3 row lifting
module lift_row_forward #(
  parameter int SAMPLES = 992,
  parameter int IN_BITS = 12,
  parameter bit IN_SIGNED = 1'b0,
  localparam int SMOOTH_BITS = IN_SIGNED ? IN_BITS + 1 : IN_BITS + 2,
  localparam int DETAIL_BITS = IN_BITS + 1,
  localparam int PAIRS = SAMPLES / 2,
  localparam int PAIR_BITS = $clog2(PAIRS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          in_valid,
  input  logic [IN_BITS-1:0]            in_data,
  input  logic                          in_first,
  output logic                          out_valid,
  output logic signed [SMOOTH_BITS-1:0] out_smooth,
  output logic signed [DETAIL_BITS-1:0] out_detail,
  output logic [PAIR_BITS-1:0]          out_index,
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
  localparam int SAMPLE_BITS = IN_SIGNED ? IN_BITS : IN_BITS + 1;
  localparam int PREDICT_BITS = SAMPLE_BITS + 2;
  localparam int UPDATE_BITS = SAMPLE_BITS + 3;
  localparam int INDEX_BITS = $clog2(SAMPLES);
  localparam logic [INDEX_BITS-1:0] LAST_SAMPLE = INDEX_BITS'(SAMPLES - 1);

  // input register
  logic               input_valid;
  logic [IN_BITS-1:0] input_data;
  logic               input_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
    input_first <= in_first;
  end

  // extend sample to signed
  logic signed [SAMPLE_BITS-1:0] sample;

  if (IN_SIGNED) begin : g_signed_input
    assign sample = input_data;
  end else begin : g_unsigned_input
    assign sample = {1'b0, input_data};
  end

  // sample position in the row
  logic [INDEX_BITS-1:0] sample_count;
  logic                  count_first_pair;
  logic                  count_last;
  logic [INDEX_BITS-1:0] next_count;
  logic                  sample_odd;
  logic                  sample_last;

  assign sample_odd = !input_first && sample_count[0];
  assign sample_last = !input_first && count_last;
  assign next_count = sample_last ? '0 : (input_first ? '0 : sample_count) + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
      count_first_pair <= 1'b0;
      count_last <= 1'b0;
    end else if (input_valid) begin
      sample_count <= next_count;
      count_first_pair <= next_count == INDEX_BITS'(2);
      count_last <= next_count == LAST_SAMPLE;
    end
  end

  // keep the open pair
  logic signed [SAMPLE_BITS-1:0] even_sample;
  logic signed [SAMPLE_BITS-1:0] odd_sample;
  logic                          last_pending;

  always_ff @(posedge clk) begin
    if (input_valid) begin
      if (sample_odd) begin
        odd_sample <= sample;
      end else begin
        even_sample <= sample;
      end
    end
  end

  // Close the last pair one cycle after the last sample from the kept samples, so the adder's operand select is a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
    end else begin
      last_pending <= input_valid && sample_last;
    end
  end

  // stage 1: predict
  logic signed [SAMPLE_BITS-1:0]  right_sample;
  logic signed [PREDICT_BITS-1:0] predict_sum;

  logic                          detail_valid;
  logic                          detail_first;
  logic                          detail_last;
  logic signed [DETAIL_BITS-1:0] detail;
  logic signed [SAMPLE_BITS-1:0] detail_centre;

  // Pair n starts on sample 2n+2, and x[N] := x[N-2] repeats the kept even sample.
  assign right_sample = last_pending ? even_sample : sample;

  // Fold the floor into one sum: x[2n+1] - floor((a+b)/2) = floor((2x[2n+1] - a - b + 1)/2).
  assign predict_sum = PREDICT_BITS'(signed'({odd_sample, 1'b1}))
                     - PREDICT_BITS'(even_sample)
                     - PREDICT_BITS'(right_sample);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detail_valid <= 1'b0;
    end else begin
      detail_valid <= (input_valid && !sample_odd && !input_first) || last_pending;
    end
  end

  always_ff @(posedge clk) begin
    detail_first <= !last_pending && count_first_pair;
    detail_last <= last_pending;
    detail <= DETAIL_BITS'(predict_sum >>> 1);
    detail_centre <= even_sample;
  end

  // stage 2: update and output register
  logic signed [DETAIL_BITS-1:0] detail_previous;
  logic signed [DETAIL_BITS-1:0] detail_left;
  logic signed [UPDATE_BITS-1:0] update_sum;

  // Mirror d[-1] := d[0] on the first pair.
  assign detail_left = detail_first ? detail : detail_previous;

  // Fold the rounding into the sum: x + floor((a+b+2)/4) = floor((4x + a + b + 2)/4).
  assign update_sum = UPDATE_BITS'(signed'({detail_centre, 2'b10}))
                    + UPDATE_BITS'(detail_left)
                    + UPDATE_BITS'(detail);

  always_ff @(posedge clk) begin
    if (detail_valid) begin
      detail_previous <= detail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= detail_valid;
      out_first <= detail_valid && detail_first;
      out_last <= detail_valid && detail_last;
    end
  end

  always_ff @(posedge clk) begin
    if (detail_valid) begin
      out_smooth <= SMOOTH_BITS'(update_sum >>> 2);
      out_detail <= detail;
      if (detail_first) begin
        out_index <= '0;
      end else begin
        out_index <= out_index + 1'b1;
      end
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
        else $error("lift_row_forward: samples less than two cycles apart");
      assert (input_first == (sample_count == '0))
        else $error("lift_row_forward: row is not %0d samples long", SAMPLES);
    end
  end

endmodule
