// Level-1 detail rings
module detail_delay (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [1:0]            phase,

  // level-1 column forward: pair launches and the produced row
  input  logic                  forward_start,
  input  logic                  forward_needs_previous,
  input  logic                  forward_launch,
  input  logic [8:0]            forward_pair,
  input  logic                  forward_valid,
  input  logic                  forward_detail_valid,
  input  logic [8:0]            forward_index,
  input  logic signed [13:0]    forward_lh,
  input  logic signed [13:0]    forward_hl,
  input  logic signed [13:0]    forward_hh,
  output logic signed [13:0]    previous_lh,
  output logic signed [13:0]    previous_hh,

  // write pointers and progress of the row being written
  output logic [9:0]            pointer_smooth,
  output logic [9:0]            pointer_detail,
  output logic [6:0]            written_smooth,
  output logic [6:0]            written_detail,

  // shrink: reads of all three rings in phase 1, writes in phase 2 (0 LH1, 1 HL1, 2 HH1)
  input  logic                  shrink_read,
  input  logic [9:0]            shrink_read_smooth,
  input  logic [9:0]            shrink_read_detail,
  output logic [2:0][55:0]      shrink_rdata,
  input  logic [2:0]            shrink_write,
  input  logic [2:0][9:0]       shrink_write_address,
  input  logic [2:0][55:0]      shrink_wdata,

  // level-1 inverse: rows m and m - 1, read in phase 3 ahead of each group of four pairs
  input  logic                  inverse_prefetch,
  input  logic                  inverse_step,
  input  logic                  inverse_first,
  input  logic                  inverse_final_odd,
  input  logic                  inverse_phantom,
  output logic signed [13:0]    inverse_hl,
  output logic signed [13:0]    inverse_lh,
  output logic signed [13:0]    inverse_hh,
  output logic signed [13:0]    inverse_previous_lh,
  output logic signed [13:0]    inverse_previous_hh,

  // BIST port of each of the nine macros
  input  logic [8:0]            bist_en,
  input  logic [8:0]            bist_ce,
  input  logic [8:0]            bist_we,
  input  logic [8:0][7:0]       bist_addr,
  input  logic [8:0][63:0]      bist_wdata,
  output logic [8:0][63:0]      bist_rdata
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

  // ring sizes
  localparam int ROW_WORDS = 124;
  localparam logic [9:0] DETAIL_WORDS = 10'd768;
  localparam logic [9:0] SMOOTH_WORDS = 10'd744;

  function automatic logic [9:0] ring_add(input logic [9:0] base, input logic [9:0] offset, input logic [9:0] words);
    logic [10:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    return sum >= {1'b0, words} ? 10'(sum - {1'b0, words}) : sum[9:0];
  endfunction

  function automatic logic [9:0] ring_back(input logic [9:0] base, input logic [9:0] words);
    return base >= 10'(ROW_WORDS) ? base - 10'(ROW_WORDS) : base + words - 10'(ROW_WORDS);
  endfunction

  function automatic logic [9:0] ring_next(input logic [9:0] address, input logic [9:0] words);
    return address == words - 1'b1 ? '0 : address + 1'b1;
  endfunction

  function automatic logic [9:0] ring_words(input int ring);
    return ring == 1 ? SMOOTH_WORDS : DETAIL_WORDS;
  endfunction

  // forward client

  // Collect four coefficients of each ring and write the word six cycles after the fourth, in phase 0;
  // the next word's first coefficient arrives two cycles after that write.
  logic [2:0][55:0] collect;
  logic             write_pending;
  logic             write_detail;
  logic [2:0]       write_delay;
  logic [6:0]       write_word;
  logic             forward_write_now;
  logic             last_word;

  // Decode the lane instead of writing a part-select at a variable base, because Yosys reads such a
  // target as a shift by a negative amount, which a simulation of its Verilog output gets wrong.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (forward_valid && forward_index[1:0] == 2'(lane)) begin
        collect[0][14 * lane +: 14] <= forward_lh;
        collect[1][14 * lane +: 14] <= forward_hl;
        collect[2][14 * lane +: 14] <= forward_hh;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_delay <= '0;
    end else if (forward_valid && forward_index[1:0] == 2'd3) begin
      write_pending <= 1'b1;
      write_delay <= 3'd5;
    end else if (write_pending) begin
      write_delay <= write_delay - 1'b1;
      if (write_delay == '0) begin
        write_pending <= 1'b0;
      end
    end
  end

  logic [9:0] write_smooth_address;
  logic [9:0] write_detail_address;

  always_ff @(posedge clk) begin
    if (forward_valid && forward_index[1:0] == 2'd3) begin
      write_detail <= forward_detail_valid;
      write_word <= forward_index[8:2];
      write_smooth_address <= ring_add(pointer_smooth, 10'(forward_index[8:2]), SMOOTH_WORDS);
      write_detail_address <= ring_add(pointer_detail, 10'(forward_index[8:2]), DETAIL_WORDS);
    end
  end

  assign forward_write_now = write_pending && write_delay == '0;
  assign last_word = write_word == 7'(ROW_WORDS - 1);

  // Move a ring's pointer to the next row after its last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_smooth <= '0;
      pointer_detail <= '0;
      written_smooth <= '0;
      written_detail <= '0;
    end else if (forward_write_now) begin
      if (last_word) begin
        pointer_smooth <= ring_add(pointer_smooth, 10'(ROW_WORDS), SMOOTH_WORDS);
        written_smooth <= '0;
      end else begin
        written_smooth <= written_smooth + 1'b1;
      end
      if (write_detail) begin
        if (last_word) begin
          pointer_detail <= ring_add(pointer_detail, 10'(ROW_WORDS), DETAIL_WORDS);
          written_detail <= '0;
        end else begin
          written_detail <= written_detail + 1'b1;
        end
      end
    end
  end

  // Read the raw details of the row before at each fourth pair's launch, in phase 0.
  logic       needs_previous;
  logic       previous_read;
  logic       previous_due;
  logic [1:0] previous_select [3];
  logic [55:0] previous_lh_word;
  logic [55:0] previous_hh_word;

  always_ff @(posedge clk) begin
    if (forward_start) begin
      needs_previous <= forward_needs_previous;
    end
  end

  assign previous_read = forward_launch && needs_previous && forward_pair[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_due <= 1'b0;
    end else begin
      previous_due <= previous_read;
    end
  end

  // Select the pair's coefficient three cycles after its launch.
  always_ff @(posedge clk) begin
    previous_select[0] <= forward_pair[1:0];
    previous_select[1] <= previous_select[0];
    previous_select[2] <= previous_select[1];
  end

  assign previous_lh = previous_lh_word[14 * previous_select[2] +: 14];
  assign previous_hh = previous_hh_word[14 * previous_select[2] +: 14];

  // Step through the row before word by word from its base, taken at the pass start.
  logic [9:0] previous_address;

  always_ff @(posedge clk) begin
    if (forward_start) begin
      previous_address <= ring_back(pointer_detail, DETAIL_WORDS);
    end else if (previous_read) begin
      previous_address <= ring_next(previous_address, DETAIL_WORDS);
    end
  end

  // inverse client

  // row bases of the next step
  logic [9:0] inverse_smooth;
  logic [9:0] inverse_detail;
  logic       mode_step;
  logic       mode_first;
  logic       mode_phantom;

  always_ff @(posedge clk) begin
    if (inverse_prefetch) begin
      mode_step <= inverse_step;
      mode_first <= inverse_first;
      mode_phantom <= inverse_phantom;
    end
  end

  // Count cycles from the prefetch: word k of row m - 1 is read at 32 k + 4 and of row m at 32 k + 8, both
  // in phase 3, just after pair 4k - 1 has taken its last inputs, and pair n takes its inputs at 11 + 8 n.
  localparam int PAIR_INPUT_CYCLE = 11;

  logic        fetch_active;
  logic [11:0] fetch_cycle;
  logic [6:0]  fetch_word;
  logic        fetch_current;
  logic        fetch_previous;

  assign fetch_word = fetch_cycle[11:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_cycle <= '0;
    end else if (inverse_prefetch) begin
      fetch_active <= inverse_step || inverse_phantom;
      fetch_cycle <= '0;
    end else if (fetch_active) begin
      fetch_cycle <= fetch_cycle + 1'b1;
      if (fetch_cycle == 12'(32 * (ROW_WORDS - 1) + PAIR_INPUT_CYCLE + 32)) begin
        fetch_active <= 1'b0;
      end
    end
  end

  assign fetch_current = fetch_active && mode_step && fetch_cycle[4:0] == 5'd8 && fetch_word < 7'(ROW_WORDS);
  assign fetch_previous = fetch_active && !(mode_first && !mode_phantom) && fetch_cycle[4:0] == 5'd4
                       && fetch_word < 7'(ROW_WORDS);

  // Take the bases of this pass's row m, and move them on for the next step; rows without LH1 and HH1
  // leave the detail base.
  logic [9:0] current_smooth;
  logic [9:0] current_detail;
  logic [9:0] previous_detail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_smooth <= '0;
      inverse_detail <= '0;
    end else if (inverse_prefetch && inverse_step) begin
      inverse_smooth <= ring_add(inverse_smooth, 10'(ROW_WORDS), SMOOTH_WORDS);
      if (!inverse_final_odd) begin
        inverse_detail <= ring_add(inverse_detail, 10'(ROW_WORDS), DETAIL_WORDS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_prefetch) begin
      current_smooth <= inverse_smooth;
      current_detail <= inverse_detail;
    end
  end

  assign previous_detail = ring_back(current_detail, DETAIL_WORDS);

  // Step through rows m and m - 1 word by word from their bases, one cycle after the prefetch.
  logic       prefetch_next;
  logic [9:0] current_smooth_address;
  logic [9:0] current_detail_address;
  logic [9:0] previous_detail_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_next <= 1'b0;
    end else begin
      prefetch_next <= inverse_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_next) begin
      current_smooth_address <= current_smooth;
      current_detail_address <= current_detail;
      previous_detail_address <= previous_detail;
    end else begin
      if (fetch_current) begin
        current_smooth_address <= ring_next(current_smooth_address, SMOOTH_WORDS);
        current_detail_address <= ring_next(current_detail_address, DETAIL_WORDS);
      end
      if (fetch_previous) begin
        previous_detail_address <= ring_next(previous_detail_address, DETAIL_WORDS);
      end
    end
  end

  // words of rows m and m - 1 for the current group of four pairs
  logic [2:0][55:0] held_current;
  logic [1:0][55:0] held_previous;
  logic             current_due;
  logic             previous_row_due;
  logic [11:0]      input_cycle;
  logic [1:0]       inverse_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_due <= 1'b0;
      previous_row_due <= 1'b0;
    end else begin
      current_due <= fetch_current;
      previous_row_due <= fetch_previous;
    end
  end

  // Select the pair's coefficients one cycle ahead, so that the inverse takes them from registers.
  assign input_cycle = fetch_cycle - 12'(PAIR_INPUT_CYCLE - 1);
  assign inverse_select = input_cycle[4:3];

  always_ff @(posedge clk) begin
    inverse_lh <= held_current[0][14 * inverse_select +: 14];
    inverse_hl <= held_current[1][14 * inverse_select +: 14];
    inverse_hh <= held_current[2][14 * inverse_select +: 14];
    inverse_previous_lh <= held_previous[0][14 * inverse_select +: 14];
    inverse_previous_hh <= held_previous[1][14 * inverse_select +: 14];
  end

  // macros

  logic [2:0]       ring_ce;
  logic [2:0]       ring_we;
  logic [2:0][9:0]  ring_address;
  logic [2:0][55:0] ring_wdata;
  logic [2:0][1:0]  read_macro;
  logic [2:0][55:0] ring_rdata;
  logic [8:0][63:0] macro_rdata;

  // Give each phase of the four-cycle schedule to one client.
  always_comb begin
    for (int ring = 0; ring < 3; ring++) begin
      ring_ce[ring] = 1'b0;
      ring_we[ring] = 1'b0;
      ring_address[ring] = '0;
      ring_wdata[ring] = '0;
      case (phase)
        2'd0: begin
          if (forward_write_now && (ring == 1 || write_detail)) begin
            ring_ce[ring] = 1'b1;
            ring_we[ring] = 1'b1;
            ring_address[ring] = ring == 1 ? write_smooth_address : write_detail_address;
            ring_wdata[ring] = collect[ring];
          end else if (previous_read && ring != 1) begin
            ring_ce[ring] = 1'b1;
            ring_address[ring] = previous_address;
          end
        end
        2'd1: begin
          ring_ce[ring] = shrink_read;
          ring_address[ring] = ring == 1 ? shrink_read_smooth : shrink_read_detail;
        end
        2'd2: begin
          ring_ce[ring] = shrink_write[ring];
          ring_we[ring] = shrink_write[ring];
          ring_address[ring] = shrink_write_address[ring];
          ring_wdata[ring] = shrink_wdata[ring];
        end
        default: begin
          if (fetch_current) begin
            ring_ce[ring] = 1'b1;
            ring_address[ring] = ring == 1 ? current_smooth_address : current_detail_address;
          end else if (fetch_previous && ring != 1) begin
            ring_ce[ring] = 1'b1;
            ring_address[ring] = previous_detail_address;
          end
        end
      endcase
    end
  end

  for (genvar ring = 0; ring < 3; ring++) begin : g_ring
    for (genvar part = 0; part < 3; part++) begin : g_macro
      sram_256x64 u_store (
        .clk(clk),
        .test_mode(test_mode),
        .ce(ring_ce[ring] && ring_address[ring][9:8] == 2'(part)),
        .we(ring_we[ring]),
        .addr(ring_address[ring][7:0]),
        .wdata(64'(ring_wdata[ring])),
        .rdata(macro_rdata[3 * ring + part]),
        .bist_en(bist_en[3 * ring + part]),
        .bist_ce(bist_ce[3 * ring + part]),
        .bist_we(bist_we[3 * ring + part]),
        .bist_addr(bist_addr[3 * ring + part]),
        .bist_wdata(bist_wdata[3 * ring + part])
      );
    end

    // route the read data of the macro read in the cycle before
    always_ff @(posedge clk) begin
      read_macro[ring] <= ring_address[ring][9:8];
    end

    assign ring_rdata[ring] = macro_rdata[3 * ring + int'(read_macro[ring])][55:0];
  end

  assign bist_rdata = macro_rdata;
  assign shrink_rdata = ring_rdata;

  // latch the forward's and the inverse's reads
  always_ff @(posedge clk) begin
    if (previous_due) begin
      previous_lh_word <= ring_rdata[0];
      previous_hh_word <= ring_rdata[2];
    end
    if (current_due) begin
      held_current <= ring_rdata;
    end
    if (previous_row_due) begin
      held_previous[0] <= ring_rdata[0];
      held_previous[1] <= ring_rdata[2];
    end
  end

  // check phases and ranges
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(shrink_read && phase != 2'd1))
        else $error("detail_delay: shrink read outside phase 1");
      assert (!(shrink_write != '0 && phase != 2'd2))
        else $error("detail_delay: shrink write outside phase 2");
      assert (!(forward_write_now && phase != 2'd0))
        else $error("detail_delay: forward write outside phase 0");
      assert (!(previous_read && phase != 2'd0))
        else $error("detail_delay: forward read outside phase 0");
      assert (!(previous_read && forward_write_now))
        else $error("detail_delay: forward read and write in one cycle");
      assert (!((fetch_current || fetch_previous) && phase != 2'd3))
        else $error("detail_delay: inverse read outside phase 3");
      for (int ring = 0; ring < 3; ring++) begin
        assert (!(ring_ce[ring] && ring_address[ring] >= ring_words(ring)))
          else $error("detail_delay: ring %0d address %0d out of range", ring, ring_address[ring]);
      end
    end
  end

endmodule
