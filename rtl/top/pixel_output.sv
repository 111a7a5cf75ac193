// Pixel stream output
module pixel_output
  import melodica_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,
  input  logic                  port_enable,

  // beats from the merger
  input  logic                  beat_valid,
  input  logic [PIXEL_BITS-1:0] beat_data,
  input  logic                  beat_user,
  input  logic                  beat_last,
  input  logic                  beat_frame_end,
  output logic [3:0]            queue_count,
  output logic                  frame_sent,

  // AXI4-Stream master
  output logic [PIXEL_BITS-1:0] m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  m_axis_tuser,
  output logic                  m_axis_tlast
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

  localparam int DEPTH = 8;

  logic [PIXEL_BITS+2:0] queue [DEPTH];
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic                  load;
  logic                  frame_end;
  logic                  transfer;
  logic [3:0]            count_kept;
  logic [3:0]            count_taken;

  // Queue behind the output register; a pixel loaded in reset is cleared with the register, so the
  // load leaves out the port enable, which comes straight from the rst_n pin
  assign load = (queue_count != 4'd0) & (~m_axis_tvalid | m_axis_tready);
  assign transfer = m_axis_tvalid & m_axis_tready;

  // Count both outcomes ahead of m_axis_tready, which comes late from the pin, and select at the
  // register
  assign count_kept = queue_count + {3'd0, beat_valid};
  assign count_taken = count_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      queue[write_pointer] <= {beat_frame_end, beat_user, beat_last, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= load ? count_taken : count_kept;
    end
  end

  // Output register next to the pins, low from the first reset edge
  always_ff @(posedge clk) begin
    if (!port_enable) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
    end else if (transfer) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= queue[read_pointer][PIXEL_BITS-1:0];
      m_axis_tlast <= queue[read_pointer][PIXEL_BITS];
      m_axis_tuser <= queue[read_pointer][PIXEL_BITS+1];
      frame_end <= queue[read_pointer][PIXEL_BITS+2];
    end
  end

  // Report the last pixel of a frame once it is taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= transfer & frame_end;
    end
  end

  // Check the merger's credit
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!beat_valid || queue_count != 4'(DEPTH) || load)
        else $error("pixel_output: push into a full queue");
    end
  end

endmodule
