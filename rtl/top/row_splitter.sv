// Input row buffers and stripe split
module row_splitter
  import melodica_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               test_mode,

  // row write from the input
  input  logic                               write_valid,
  input  logic [PIXEL_BITS-1:0]              write_data,
  input  logic [11:0]                        write_column,
  input  logic                               write_row_end,
  input  logic                               write_half,

  // current slot
  input  logic                               slot_running,
  input  logic [11:0]                        slot_cycle,
  input  logic                               slot_read_half,
  input  logic [11:0]                        slot_width,
  input  logic [STRIPES-1:0]                 slot_row,

  // partition inputs
  output logic [STRIPES-1:0]                 in_valid,
  output logic [STRIPES-1:0][PIXEL_BITS-1:0] in_data,

  // BIST port of both macros
  input  logic                               bist_en,
  input  logic                               bist_ce,
  input  logic                               bist_we,
  input  logic [7:0]                         bist_addr,
  input  logic [255:0]                       bist_wdata,
  output logic [1:0][255:0]                  buffer_rdata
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

  // Read sample i of stripe s at slot cycle 8 + 4i + s, so that all four land by cycle 16 + 4i
  localparam logic [11:0] READ_FIRST = 12'd8;
  localparam logic [11:0] READ_LAST = 12'd8 + 12'(PIXEL_SPACING * STRIPE_SAMPLES) - 12'd1;
  localparam int          ROW_WORDS = MAX_WIDTH / 16;

  logic [15:0][PIXEL_BITS-1:0] assembly;
  logic                        write_ce;
  logic [255:0]                write_word;

  logic                        range0;
  logic signed [12:0]          column_offset;
  logic                        range1;
  logic [1:0]                  stripe1;
  logic signed [12:0]          column1;
  logic                        range2;
  logic [1:0]                  stripe2;
  logic signed [12:0]          column2;
  logic signed [13:0]          fold2;
  logic                        low2;
  logic                        high2;
  logic                        range3;
  logic [1:0]                  stripe3;
  logic [11:0]                 reflected;
  logic [7:0]                  read_address;
  logic [3:0]                  lane3;
  logic                        read_ce;
  logic                        range4;
  logic [1:0]                  stripe4;
  logic [3:0]                  lane4;
  logic [255:0]                read_word;
  logic [PIXEL_BITS-1:0]       read_pixel;
  logic signed [13:0]          fold_limit;

  logic [1:0]                  macro_ce;
  logic [1:0]                  macro_we;
  logic [1:0][7:0]             macro_addr;

  // Collect sixteen pixels a word
  always_ff @(posedge clk) begin
    if (write_valid) begin
      assembly[write_column[3:0]] <= write_data;
    end
  end

  // Write a full word, or the last one of a row, with the arriving pixel in its lane
  assign write_ce = write_valid & ((write_column[3:0] == 4'd15) | write_row_end);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      write_word[16*lane +: 16] = {4'd0, (lane == int'(write_column[3:0])) ? write_data : assembly[lane]};
    end
  end

  // Stage 0: column of this cycle's sample
  assign range0 = slot_running & (slot_cycle >= READ_FIRST) & (slot_cycle <= READ_LAST);

  always_comb begin
    case (slot_cycle[1:0])
      2'd0: column_offset = 13'(-STRIPE_APRON - 2);
      2'd1: column_offset = 13'(STRIPE_CENTRE - STRIPE_APRON - 2);
      2'd2: column_offset = 13'(2 * STRIPE_CENTRE - STRIPE_APRON - 2);
      default: column_offset = 13'(3 * STRIPE_CENTRE - STRIPE_APRON - 2);
    endcase
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      range1 <= 1'b0;
    end else begin
      range1 <= range0;
    end
    stripe1 <= slot_cycle[1:0];
    column1 <= $signed({3'd0, slot_cycle[11:2]}) + column_offset;
  end

  // Stage 2: compare with the frame edges
  assign fold_limit = $signed({1'b0, slot_width, 1'b0}) - 14'sd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      range2 <= 1'b0;
    end else begin
      range2 <= range1;
    end
    stripe2 <= stripe1;
    column2 <= column1;
    low2 <= column1 < 13'sd0;
    high2 <= column1 >= $signed({1'b0, slot_width});
    fold2 <= fold_limit - 14'(column1);
  end

  // Stage 3: reflect, folding twice where the right apron passes column 0
  always_comb begin
    if (low2) begin
      reflected = 12'(-column2);
    end else if (high2 && fold2 < 14'sd0) begin
      reflected = 12'(-fold2);
    end else if (high2) begin
      reflected = 12'(fold2);
    end else begin
      reflected = 12'(column2);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      range3 <= 1'b0;
    end else begin
      range3 <= range2;
    end
    stripe3 <= stripe2;
    read_address <= reflected[11:4];
    lane3 <= reflected[3:0];
  end

  assign read_ce = range3 & slot_row[stripe3];

  // Stage 4: word arrives, pick the lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      range4 <= 1'b0;
    end else begin
      range4 <= range3;
    end
    stripe4 <= stripe3;
    lane4 <= lane3;
  end

  assign read_word = buffer_rdata[slot_read_half];
  assign read_pixel = read_word[16*lane4 +: PIXEL_BITS];

  // Hold each stripe's sample until all four are in
  always_ff @(posedge clk) begin
    if (range4 && slot_row[stripe4]) begin
      in_data[stripe4] <= read_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= (range4 && stripe4 == 2'd3) ? slot_row : '0;
    end
  end

  // Route write and read to the two halves
  for (genvar half = 0; half < 2; half++) begin : gen_half
    assign macro_ce[half] = (write_ce & (write_half == half)) | (read_ce & (slot_read_half == half));
    assign macro_we[half] = write_ce & (write_half == half);
    assign macro_addr[half] = (write_ce && write_half == half) ? write_column[11:4] : read_address;
  end

  sram_256x256 u_input_buffer0 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_addr[0]),
    .wdata(write_word),
    .rdata(buffer_rdata[0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  sram_256x256 u_input_buffer1 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_addr[1]),
    .wdata(write_word),
    .rdata(buffer_rdata[1]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  // Check half use, row addresses and the folded column
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(write_ce && read_ce && write_half == slot_read_half))
        else $error("row_splitter: write and read in one half");
      assert (!write_ce || write_column[11:4] < 8'(ROW_WORDS))
        else $error("row_splitter: write address beyond the row");
      assert (!(range2 && slot_row[stripe2]) || reflected < slot_width)
        else $error("row_splitter: folded column outside the frame");
    end
  end

endmodule
