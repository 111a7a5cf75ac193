// Partition centre crop and pixel output
module stripe_output
  import melodica_pkg::*;
#(
  parameter int SAMPLES = STRIPE_SAMPLES,
  parameter int IN_BITS = 18,
  parameter int DEPTH = 4,
  localparam int INDEX_BITS = $clog2(SAMPLES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // rebuilt stripe row, frame flags and tag sampled with in_first
  input  logic                      in_valid,
  input  logic signed [IN_BITS-1:0] in_data,
  input  logic [INDEX_BITS-1:0]     in_index,
  input  logic                      in_first,
  input  logic                      in_frame_first,
  input  logic                      in_frame_last,
  input  logic [TAG_BITS-1:0]       in_tag,

  // partition ports
  output logic                      out_valid,
  output logic [PIXEL_BITS-1:0]     out_data,
  output logic                      out_row_start,
  output logic                      out_frame_first,
  output logic                      out_frame_last,
  output logic [TAG_BITS-1:0]       out_tag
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

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] FIRST_KEPT = INDEX_BITS'(STRIPE_APRON);
  localparam logic [INDEX_BITS-1:0] LAST_KEPT = INDEX_BITS'(SAMPLES - STRIPE_APRON - 1);
  localparam logic [PIXEL_BITS-1:0] PIXEL_LIMIT = '1;

  // input register
  logic                      input_valid;
  logic signed [IN_BITS-1:0] input_data;
  logic [INDEX_BITS-1:0]     input_index;
  logic                      input_first;
  logic                      input_frame_first;
  logic                      input_frame_last;
  logic [TAG_BITS-1:0]       input_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
    input_index <= in_index;
    input_first <= in_first;
    input_frame_first <= in_frame_first;
    input_frame_last <= in_frame_last;
    input_tag <= in_tag;
  end

  // crop and clamp
  logic                  keep;
  logic                  row_start;
  logic                  over_limit;
  logic [PIXEL_BITS-1:0] pixel;

  assign keep = input_valid && input_index >= FIRST_KEPT && input_index <= LAST_KEPT;
  assign row_start = input_index == FIRST_KEPT;
  assign over_limit = |input_data[IN_BITS-2:PIXEL_BITS];

  always_comb begin
    if (input_data[IN_BITS-1]) begin
      pixel = '0;
    end else if (over_limit) begin
      pixel = PIXEL_LIMIT;
    end else begin
      pixel = input_data[PIXEL_BITS-1:0];
    end
  end

  // hold the row's frame flags
  logic                row_frame_first;
  logic                row_frame_last;
  logic [TAG_BITS-1:0] row_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_frame_first <= 1'b0;
      row_frame_last <= 1'b0;
      row_tag <= '0;
    end else if (input_valid && input_first) begin
      row_frame_first <= input_frame_first;
      row_frame_last <= input_frame_last;
      row_tag <= input_tag;
    end
  end

  // pixel buffer
  logic [PIXEL_BITS-1:0]   buffer_data [DEPTH];
  logic                    buffer_start [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic                    buffer_empty;
  logic                    send;

  assign buffer_empty = buffer_count == '0;

  always_ff @(posedge clk) begin
    if (keep) begin
      buffer_data[write_pointer] <= pixel;
      buffer_start[write_pointer] <= row_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (keep) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_BITS'(keep) - COUNT_BITS'(send);
    end
  end

  // space pixels four cycles apart
  logic [1:0] wait_count;

  assign send = !buffer_empty && wait_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (send) begin
      wait_count <= 2'd3;
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_row_start <= 1'b0;
      out_frame_first <= 1'b0;
      out_frame_last <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= send;
      out_row_start <= send && buffer_start[read_pointer];
      if (send && buffer_start[read_pointer]) begin
        out_frame_first <= row_frame_first;
        out_frame_last <= row_frame_last;
        out_tag <= row_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= buffer_data[read_pointer];
    end
  end

  // check row order and buffer depth
  logic [INDEX_BITS-1:0] expected_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_index <= '0;
    end else if (input_valid) begin
      expected_index <= input_index == INDEX_BITS'(SAMPLES - 1) ? '0 : input_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      if (input_valid) begin
        assert (input_first == (input_index == '0))
          else $error("stripe_output: in_first with sample %0d", input_index);
        assert (input_index == expected_index)
          else $error("stripe_output: sample %0d where %0d was due", input_index, expected_index);
      end
      assert (!(keep && !send && buffer_count == COUNT_BITS'(DEPTH)))
        else $error("stripe_output: pixel buffer overflow");
    end
  end

endmodule
