// Partition slot and pixel input
module stripe_input
  import melodica_pkg::*;
#(
  parameter int SAMPLES = STRIPE_SAMPLES,
  localparam int INDEX_BITS = $clog2(SAMPLES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // partition ports
  input  logic                  slot_start,
  input  logic                  slot_row,
  input  logic                  slot_first,
  input  logic                  slot_last,
  input  logic [TAG_BITS-1:0]   slot_tag,
  input  logic                  slot_bank,
  input  logic [6:0]            slot_noise,
  input  logic                  in_valid,
  input  logic [PIXEL_BITS-1:0] in_data,

  // slot, held from one slot start to the next
  output logic                  slot_begin,
  output logic                  row_active,
  output logic                  row_frame_first,
  output logic                  row_frame_last,
  output logic [TAG_BITS-1:0]   row_tag,
  output logic                  row_bank,
  output logic [6:0]            row_noise,

  // pixel with its place in the row
  output logic                  pixel_valid,
  output logic [PIXEL_BITS-1:0] pixel_data,
  output logic [INDEX_BITS-1:0] pixel_index,
  output logic                  pixel_first,
  output logic                  pixel_last,

  // phase of the slot and pixel outputs
  output logic [1:0]            phase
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

  localparam logic [INDEX_BITS-1:0] LAST_SAMPLE = INDEX_BITS'(SAMPLES - 1);

  // port registers
  logic                start_port;
  logic                row_port;
  logic                first_port;
  logic                last_port;
  logic [TAG_BITS-1:0] tag_port;
  logic                bank_port;
  logic [6:0]          noise_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_port <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      start_port <= slot_start;
      pixel_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_port <= slot_row;
    first_port <= slot_first;
    last_port <= slot_last;
    tag_port <= slot_tag;
    bank_port <= slot_bank;
    noise_port <= slot_noise;
    pixel_data <= in_data;
  end

  assign slot_begin = start_port;

  // hold the slot fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_frame_first <= 1'b0;
      row_frame_last <= 1'b0;
      row_tag <= '0;
    end else if (start_port) begin
      row_active <= row_port;
      row_frame_first <= first_port;
      row_frame_last <= last_port;
      row_tag <= tag_port;
    end
  end

  always_ff @(posedge clk) begin
    if (start_port) begin
      row_bank <= bank_port;
      row_noise <= noise_port;
    end
  end

  // count pixels in the slot
  always_ff @(posedge clk) begin
    if (!rst_n || start_port) begin
      pixel_index <= '0;
      pixel_first <= 1'b1;
      pixel_last <= 1'b0;
    end else if (pixel_valid) begin
      pixel_index <= pixel_index + 1'b1;
      pixel_first <= 1'b0;
      pixel_last <= pixel_index == LAST_SAMPLE - 1'b1;
    end
  end

  // Reset to 3, because phase follows the registered outputs: the first cycle with rst_n high is
  // phase 0 at the ports and reaches the outputs one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // check slot timing and row length
  logic row_done;

  always_ff @(posedge clk) begin
    if (!rst_n || start_port) begin
      row_done <= 1'b0;
    end else if (pixel_valid && pixel_last) begin
      row_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      if (start_port) begin
        assert (phase == 2'd0)
          else $error("stripe_input: slot_start outside phase 0");
        assert (!pixel_valid)
          else $error("stripe_input: pixel in the cycle of slot_start");
        assert (!row_active || row_done)
          else $error("stripe_input: row slot ended after %0d of %0d pixels", pixel_index, SAMPLES);
      end
      if (pixel_valid) begin
        assert (phase == 2'd0)
          else $error("stripe_input: pixel outside phase 0");
        assert (row_active)
          else $error("stripe_input: pixel outside a row slot");
        assert (!row_done)
          else $error("stripe_input: more than %0d pixels in a slot", SAMPLES);
      end
    end
  end

endmodule
