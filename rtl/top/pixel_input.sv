// Pixel stream input
module pixel_input
  import melodica_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  port_enable,

  // AXI4-Stream slave
  input  logic [PIXEL_BITS-1:0] s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tuser,
  input  logic                  s_axis_tlast,

  // frame start conditions
  input  logic [11:0]           setting_width,
  input  logic [11:0]           setting_height,
  input  logic                  start_allowed,
  input  logic [1:0]            half_free,
  output logic                  frame_start,
  output logic                  frame_open,

  // row buffer write
  output logic                  write_valid,
  output logic [PIXEL_BITS-1:0] write_data,
  output logic [11:0]           write_column,
  output logic                  write_row_end,
  output logic                  write_half,

  // completed rows
  output logic                  row_done,
  output logic                  row_done_half,
  output logic                  row_done_first,
  output logic                  row_done_last,

  // error events, one toggle for each ERROR bit
  output logic [4:0]            error_toggle
);

  localparam int ERROR_TLAST_EARLY = 0;
  localparam int ERROR_TLAST_LATE = 1;
  localparam int ERROR_TUSER_INSIDE = 2;
  localparam int ERROR_FRAME_SIZE = 3;
  localparam int ERROR_OUTSIDE = 4;

  logic [PIXEL_BITS+1:0] entry [2];
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  accept;
  logic                  pop;

  logic [PIXEL_BITS-1:0] head_data;
  logic                  head_user;
  logic                  head_last;
  logic                  head_valid;

  logic                  padding;
  logic                  skipping;
  logic [PIXEL_BITS-1:0] pad_data;
  logic [11:0]           column;
  logic [11:0]           row;
  logic [11:0]           last_column;
  logic [11:0]           last_row;
  logic [11:0]           row_width;
  logic [11:0]           remaining;
  logic                  row_half_next;
  logic [1:0]            count_kept;
  logic [1:0]            count_taken;
  logic [1:0]            count_case [2];
  logic                  row_start_case [2];
  logic                  row_full_case [2];
  logic                  entry_half_case [2];
  logic                  blocked_case [2];
  logic                  queue_full;
  logic                  closed_next;
  logic                  ready;
  logic                  row_half;
  logic                  size_legal;

  logic                  store;
  logic [PIXEL_BITS-1:0] store_data;
  logic                  store_last_flag;
  logic                  at_row_end;
  logic [4:0]            error_event;
  logic [4:0]            error_recent;

  // Two-entry input register next to the pins
  assign accept = s_axis_tvalid & s_axis_tready;
  assign head_valid = count != 2'd0;
  assign head_data = entry[read_pointer][PIXEL_BITS-1:0];
  assign head_last = entry[read_pointer][PIXEL_BITS];
  assign head_user = entry[read_pointer][PIXEL_BITS+1];

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
    end
  end

  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  // Legal frame size
  assign size_legal = (setting_width >= 12'(MIN_WIDTH)) & (setting_width <= 12'(MAX_WIDTH)) & (setting_height >= 12'(MIN_HEIGHT));

  // Decide what to do with the head beat
  always_comb begin
    pop = 1'b0;
    store = 1'b0;
    store_data = head_data;
    store_last_flag = head_last;
    frame_start = 1'b0;
    error_event = 5'd0;
    if (padding) begin
      store = 1'b1;
      store_data = pad_data;
      store_last_flag = 1'b0;
    end else if (head_valid) begin
      if (skipping) begin
        pop = 1'b1;
      end else if (!frame_open && head_user) begin
        if (start_allowed && half_free[row_half]) begin
          pop = 1'b1;
          if (size_legal) begin
            frame_start = 1'b1;
            store = 1'b1;
          end else begin
            error_event[ERROR_FRAME_SIZE] = 1'b1;
          end
        end
      end else if (!frame_open) begin
        pop = 1'b1;
        error_event[ERROR_OUTSIDE] = 1'b1;
      end else if (column != 12'd0 || half_free[row_half]) begin
        pop = 1'b1;
        store = 1'b1;
        error_event[ERROR_TUSER_INSIDE] = head_user;
      end
    end

    // Report repairs of the row length
    error_event[ERROR_TLAST_EARLY] = store & ~padding & store_last_flag & ~at_row_end;
    error_event[ERROR_TLAST_LATE] = store & ~padding & ~store_last_flag & at_row_end;
  end

  // Row end at pixel W-1
  assign at_row_end = ~frame_start & (column == last_column);

  // Frame and row state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      padding <= 1'b0;
      skipping <= 1'b0;
      column <= 12'd0;
      row <= 12'd0;
      row_half <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_open <= 1'b1;
        last_column <= setting_width - 12'd1;
        row_width <= setting_width;
        last_row <= setting_height - 12'd1;
        row <= 12'd0;
      end

      if (pop && skipping && head_last) begin
        skipping <= 1'b0;
      end

      if (store) begin
        column <= column + 12'd1;
        remaining <= (frame_start ? setting_width : remaining) - 12'd1;
        pad_data <= store_data;
        if (at_row_end) begin
          column <= 12'd0;
          remaining <= row_width;
          padding <= 1'b0;
          row_half <= ~row_half;
          row <= row + 12'd1;
          skipping <= ~store_last_flag & ~padding;
          if (!frame_start && row == last_row) begin
            frame_open <= 1'b0;
          end
        end else if (store_last_flag) begin
          padding <= 1'b1;
        end
      end
    end
  end

  // Toggle at most every other cycle, so that aclk sees each change
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_toggle <= 5'd0;
      error_recent <= 5'd0;
    end else begin
      error_toggle <= error_toggle ^ (error_event & ~error_recent);
      error_recent <= error_event & ~error_recent;
    end
  end

  // Register the row buffer write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      row_done <= 1'b0;
    end else begin
      write_valid <= store;
      row_done <= store & at_row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_data <= store_data;
      write_column <= column;
      write_row_end <= at_row_end;
      write_half <= row_half;
      row_done_half <= row_half;
      row_done_first <= frame_start | (row == 12'd0);
      row_done_last <= ~frame_start & (row == last_row);
    end
  end

  // Count the queue after this cycle with and without the beat offered now, so that the registered
  // ready never waits on s_axis_tvalid; the beat counts as taken only while ready is high
  assign count_kept = count - {1'b0, pop};
  assign count_taken = count_kept + 2'd1;
  assign count_case[0] = count_kept;
  assign count_case[1] = count_taken;
  assign queue_full = (count_kept == 2'd2) | (ready & (count_taken == 2'd2));

  // Find the half that the next beat taken would enter, at a row start or once the queued beats end the row
  assign row_half_next = (store & at_row_end) ? ~row_half : row_half;

  for (genvar taken = 0; taken < 2; taken++) begin : g_case
    assign row_start_case[taken] = ((store & at_row_end) | (~store & (column == 12'd0))) & (count_case[taken] == 2'd0) & ~frame_start;
    assign row_full_case[taken] = frame_open & ~(store & at_row_end) & (remaining == 12'({1'b0, count_case[taken]} + {2'd0, store}));
    assign entry_half_case[taken] = row_start_case[taken] ? row_half_next : ~row_half_next;
    assign blocked_case[taken] = (row_start_case[taken] | row_full_case[taken]) & ~skipping & ~half_free[entry_half_case[taken]];
  end

  // Note that no frame will be open and a frame may not start
  assign closed_next = ~frame_start & (~frame_open | (store & at_row_end & (row == last_row))) & ~skipping;

  // Register ready, low in reset, at a row start without a free half, and while no frame is open
  // and a frame may not start. Beats outside a frame then wait with the held first pixel, because a
  // registered ready can't tell a first pixel from the others before it comes.
  always_ff @(posedge clk) begin
    ready <= port_enable & ~queue_full & ~blocked_case[0] & ~(ready & blocked_case[1]) & ~(closed_next & ~start_allowed);
  end

  assign s_axis_tready = ready;

endmodule
