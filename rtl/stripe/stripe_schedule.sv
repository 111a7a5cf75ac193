// Partition row slot schedule
module stripe_schedule
  import melodica_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // slot from stripe_input
  input  logic                slot_begin,
  input  logic                row_active,
  input  logic                row_frame_first,
  input  logic                row_frame_last,
  input  logic [TAG_BITS-1:0] row_tag,
  input  logic                row_bank,
  input  logic [6:0]          row_noise,

  // level-1 column forward
  output logic                forward1_start,
  output logic                forward1_produce,
  output logic                forward1_final_even,
  output logic                forward1_final_odd,
  output logic                forward1_store_even,
  output logic                forward1_store_odd,
  output logic                forward1_first,

  // level-1 groups that become shrinkable in this slot: the one before the produced row, and the last one
  output logic                release_begin,
  output logic                release_before,
  output logic                release_before_first,
  output logic                release_before_bottom_detail,
  output logic                release_last,
  output logic                release_last_detail,
  output logic                release_bank,
  output logic [6:0]          release_noise,

  // level-2 column forward and its shrink
  output logic                forward2_start,
  output logic                forward2_produce,
  output logic                forward2_final_even,
  output logic                forward2_final_odd,
  output logic                forward2_store_even,
  output logic                forward2_store_odd,
  output logic                forward2_first,
  output logic                shrink2,
  output logic                shrink2_first,
  output logic                shrink2_detail,
  output logic                shrink2_bottom_smooth,
  output logic                shrink2_bottom_detail,
  output logic                shrink2_bank,
  output logic [6:0]          shrink2_noise,

  // level-2 column inverse
  output logic                inverse2_start,
  output logic                inverse2_step,
  output logic                inverse2_first,
  output logic                inverse2_final_odd,
  output logic                inverse2_phantom,
  output logic                inverse2_rerun,

  // level-1 column inverse and the output row
  output logic                inverse1_prefetch,
  output logic                inverse1_start,
  output logic                inverse1_step,
  output logic                inverse1_first,
  output logic                inverse1_final_odd,
  output logic                inverse1_phantom,
  output logic                inverse1_rerun,
  output logic                output_frame_first,
  output logic                output_frame_last,
  output logic [TAG_BITS-1:0] output_tag,

  // level-1 shrink progress, for the check that a step finds its rows shrunk
  input  logic                group_done,

  // banks of the frames in flight
  output logic [1:0]          bank_in_use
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

  // pass start cycles in the slot
  localparam int SLOT_COUNT_BITS = 12;
  localparam int FORWARD1_CYCLE = 31;
  localparam int FORWARD2_CYCLE = 63;
  localparam int INVERSE2_CYCLE = 111;
  localparam int INVERSE1_CYCLE = 127;
  localparam int PREFETCH1_CYCLE = 118;
  localparam int ROW_BITS = 13;

  typedef logic [ROW_BITS-1:0] row_t;

  // slot cycle, 0 in the cycle of slot_begin
  logic [SLOT_COUNT_BITS-1:0] slot_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle <= '1;
    end else if (slot_begin) begin
      slot_cycle <= SLOT_COUNT_BITS'(1);
    end else if (slot_cycle != '1) begin
      slot_cycle <= slot_cycle + 1'b1;
    end
  end

  // slots of a frame's last events, derived from its height
  typedef struct packed {
    logic rows_odd;
    logic smooths_odd;
    logic last_detail2;
    row_t smooths1;
    row_t final1;
    row_t final2;
    row_t shrink_last2;
    row_t phantom2;
    row_t rerun_last2;
    row_t step_end1;
    row_t final_odd1;
    row_t output_last;
  } ends_t;

  ends_t ends [2];
  row_t  groups2 [2];
  row_t  details2 [2];
  logic [2:0] settle [2];

  // frame contexts: the frame taking rows, and the frame before it while it drains
  logic                active [2];
  row_t                slot [2];
  logic                height_seen [2];
  logic                height_known [2];
  row_t                height [2];
  logic [TAG_BITS-1:0] tag [2];
  logic                bank [2];
  logic [6:0]          noise [2];
  logic [31:0]         group_base [2];
  logic                newest;
  logic                new_frame;
  logic                slot_ready;
  logic [31:0]         groups_released;
  logic [31:0]         groups_shrunk;

  // The slot fields of stripe_input change one cycle after slot_begin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= 1'b0;
    end else begin
      slot_ready <= slot_begin;
    end
  end

  assign new_frame = slot_ready && row_active && row_frame_first;

  // Advance every frame by one slot, open a new frame in the other context, and close a frame after its last output row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active[0] <= 1'b0;
      active[1] <= 1'b0;
      newest <= 1'b0;
    end else if (slot_ready) begin
      for (int index = 0; index < 2; index++) begin
        if (active[index] && height_known[index] && slot[index] == ends[index].output_last) begin
          active[index] <= 1'b0;
        end
      end
      if (new_frame) begin
        newest <= !newest;
        active[!newest] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_ready) begin
      for (int index = 0; index < 2; index++) begin
        slot[index] <= slot[index] + 1'b1;
      end
      if (new_frame) begin
        slot[!newest] <= '0;
        height_seen[!newest] <= 1'b0;
        tag[!newest] <= row_tag;
        bank[!newest] <= row_bank;
        noise[!newest] <= row_noise;
      end
    end
    if (slot_ready && row_active && row_frame_last) begin
      height_seen[new_frame ? !newest : newest] <= 1'b1;
      height[new_frame ? !newest : newest] <= (new_frame ? row_t'(0) : slot[newest] + 1'b1) + 1'b1;
    end
  end

  // Derive the slots of a frame's last events from its height over a few cycles after its last row;
  // they are first needed in the next slot.

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (new_frame && index == int'(!newest)) begin
        settle[index] <= '0;
        height_known[index] <= 1'b0;
      end else if (height_seen[index] && !height_known[index]) begin
        settle[index] <= settle[index] + 1'b1;
        case (settle[index])
          3'd0: begin
            ends[index].rows_odd <= height[index][0];
            ends[index].smooths1 <= (height[index] + 1'b1) >> 1;
            ends[index].output_last <= height[index] + row_t'(12);
          end
          3'd1: begin
            ends[index].smooths_odd <= ends[index].smooths1[0];
            ends[index].final1 <= ends[index].smooths1 << 1;
            groups2[index] <= (ends[index].smooths1 + 1'b1) >> 1;
            details2[index] <= ends[index].smooths1 >> 1;
          end
          3'd2: begin
            ends[index].last_detail2 <= groups2[index] - 1'b1 < details2[index];
            ends[index].final2 <= (groups2[index] << 2) + row_t'(2);
            ends[index].step_end1 <= ends[index].final1 + row_t'(12);
            ends[index].final_odd1 <= ends[index].final1 + row_t'(10);
          end
          3'd3: begin
            ends[index].shrink_last2 <= ends[index].final2 + row_t'(4);
            ends[index].rerun_last2 <= ends[index].final2 + row_t'(6);
            ends[index].phantom2 <= ends[index].final2 + row_t'(8);
          end
          default: begin
            height_known[index] <= 1'b1;
          end
        endcase
      end
    end
  end

  // Plan the slot's commands once the frame contexts have advanced.
  logic plan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan <= 1'b0;
    end else begin
      plan <= slot_ready;
    end
  end

  // commands of one frame in its slot t
  typedef struct packed {
    logic forward1_produce;
    logic forward1_final_even;
    logic forward1_final_odd;
    logic forward1_store_even;
    logic forward1_store_odd;
    logic forward1_first;
    logic release_before;
    logic release_before_first;
    logic release_before_bottom_detail;
    logic release_last;
    logic release_last_detail;
    logic forward2_produce;
    logic forward2_final_even;
    logic forward2_final_odd;
    logic forward2_store_even;
    logic forward2_store_odd;
    logic forward2_first;
    logic shrink2;
    logic shrink2_first;
    logic shrink2_detail;
    logic shrink2_bottom_smooth;
    logic shrink2_bottom_detail;
    logic inverse2_step;
    logic inverse2_first;
    logic inverse2_final_odd;
    logic inverse2_phantom;
    logic inverse2_rerun;
    logic inverse1_step;
    logic inverse1_first;
    logic inverse1_final_odd;
    logic inverse1_phantom;
    logic inverse1_rerun;
    logic output_row;
    logic output_frame_first;
    logic output_frame_last;
  } command_t;

  function automatic command_t frame_command(input row_t t, input logic row_now, input logic known, input ends_t last);
    command_t command;
    logic     level1_made;
    logic     level1_detail;
    logic     level1_odd;
    logic     level1_zero;
    logic     level1_one;
    logic     level1_two;
    logic     level2_first_group;
    logic     level2_second_group;
    command = '0;

    // level 1: store the input row, produce row t/2 - 1 on even rows, and the last row from the kept state
    level1_made = 1'b0;
    level1_detail = 1'b0;
    level1_odd = 1'b0;
    level1_zero = 1'b0;
    level1_one = 1'b0;
    level1_two = 1'b0;
    level2_first_group = 1'b0;
    level2_second_group = 1'b0;
    if (row_now) begin
      if (t[0]) begin
        command.forward1_store_odd = 1'b1;
      end else begin
        command.forward1_store_even = 1'b1;
        if (t != '0) begin
          command.forward1_produce = 1'b1;
          command.forward1_first = t == row_t'(2);
          level1_made = 1'b1;
          level1_detail = 1'b1;
          level1_odd = t[1:0] == 2'd0;
          level1_zero = t == row_t'(2);
          level1_one = t == row_t'(4);
          level1_two = t == row_t'(6);
          level2_first_group = t == row_t'(6);
          level2_second_group = t == row_t'(10);
        end
      end
    end
    if (known && t == last.final1) begin
      command.forward1_final_even = !last.rows_odd;
      command.forward1_final_odd = last.rows_odd;
      level1_made = 1'b1;
      level1_detail = !last.rows_odd;
      level1_odd = !last.smooths_odd;
      command.release_last = 1'b1;
      command.release_last_detail = !last.rows_odd;
    end
    if (level1_made && !level1_zero) begin
      command.release_before = 1'b1;
      command.release_before_first = level1_one;
      command.release_before_bottom_detail = level1_detail;
    end

    // level 2 on the LL1 row just produced, and the last level-2 row from the kept state
    if (level1_made) begin
      if (level1_odd) begin
        command.forward2_store_odd = 1'b1;
      end else begin
        command.forward2_store_even = 1'b1;
        if (!level1_zero) begin
          command.forward2_produce = 1'b1;
          command.forward2_first = level1_two;
          if (!level2_first_group) begin
            command.shrink2 = 1'b1;
            command.shrink2_first = level2_second_group;
            command.shrink2_detail = 1'b1;
            command.shrink2_bottom_smooth = 1'b1;
            command.shrink2_bottom_detail = 1'b1;
          end
        end
      end
    end
    if (known && t == last.final2) begin
      command.forward2_final_even = !last.smooths_odd;
      command.forward2_final_odd = last.smooths_odd;
      command.shrink2 = 1'b1;
      command.shrink2_detail = 1'b1;
      command.shrink2_bottom_smooth = 1'b1;
      command.shrink2_bottom_detail = !last.smooths_odd;
    end
    if (known && t == last.shrink_last2) begin
      command.shrink2 = 1'b1;
      command.shrink2_detail = last.last_detail2;
    end

    // level-2 inverse: step j in slot 4j + 10, rerun in 4j + 12, the mirrored last odd row for even N2
    if (t >= row_t'(10) && t[1:0] == 2'd2) begin
      if (!known || t <= last.shrink_last2) begin
        command.inverse2_step = 1'b1;
        command.inverse2_first = t == row_t'(10);
        command.inverse2_final_odd = known && last.smooths_odd && t == last.shrink_last2;
      end
      if (known && !last.smooths_odd && t == last.phantom2) begin
        command.inverse2_phantom = 1'b1;
      end
    end
    if (t >= row_t'(12) && t[1:0] == 2'd0 && (!known || t <= last.rerun_last2)) begin
      command.inverse2_rerun = 1'b1;
    end

    // level-1 inverse: step m in slot 2m + 12, rerun in 2m + 13, output row t - 13
    if (t >= row_t'(12)) begin
      if (!t[0]) begin
        if (!known || t < last.step_end1) begin
          command.inverse1_step = 1'b1;
          command.inverse1_first = t == row_t'(12);
          command.inverse1_final_odd = known && last.rows_odd && t == last.final_odd1;
        end
        if (known && !last.rows_odd && t == last.step_end1) begin
          command.inverse1_phantom = 1'b1;
        end
      end else if (!known || t < last.step_end1) begin
        command.inverse1_rerun = 1'b1;
      end
    end
    if (t >= row_t'(13) && (!known || t <= last.output_last)) begin
      command.output_row = 1'b1;
      command.output_frame_first = t == row_t'(13);
      command.output_frame_last = known && t == last.output_last;
    end
    return command;
  endfunction

  // merge the two frames' commands
  command_t command [2];
  command_t merged;
  logic     row_now [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      row_now[index] = row_active && index == int'(newest);
      command[index] = active[index] ? frame_command(slot[index], row_now[index], height_known[index], ends[index]) : '0;
    end
    merged = command[0] | command[1];
  end

  // owner of each shared field
  logic release_owner;
  logic shrink2_owner;
  logic output_owner;

  assign release_owner = command[1].release_before || command[1].release_last;
  assign shrink2_owner = command[1].shrink2;
  assign output_owner = command[1].output_row;

  // Release groups just before the production pass, after the last pass's ring writes have moved the pointers.
  localparam int RELEASE_CYCLE = 29;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_begin <= 1'b0;
    end else begin
      release_begin <= (release_before || release_last) && slot_cycle == SLOT_COUNT_BITS'(RELEASE_CYCLE - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (plan) begin
      forward1_produce <= merged.forward1_produce;
      forward1_final_even <= merged.forward1_final_even;
      forward1_final_odd <= merged.forward1_final_odd;
      forward1_store_even <= merged.forward1_store_even;
      forward1_store_odd <= merged.forward1_store_odd;
      forward1_first <= merged.forward1_first;
      release_before <= merged.release_before;
      release_before_first <= merged.release_before_first;
      release_before_bottom_detail <= merged.release_before_bottom_detail;
      release_last <= merged.release_last;
      release_last_detail <= merged.release_last_detail;
      release_bank <= bank[release_owner];
      release_noise <= noise[release_owner];
      forward2_produce <= merged.forward2_produce;
      forward2_final_even <= merged.forward2_final_even;
      forward2_final_odd <= merged.forward2_final_odd;
      forward2_store_even <= merged.forward2_store_even;
      forward2_store_odd <= merged.forward2_store_odd;
      forward2_first <= merged.forward2_first;
      shrink2 <= merged.shrink2;
      shrink2_first <= merged.shrink2_first;
      shrink2_detail <= merged.shrink2_detail;
      shrink2_bottom_smooth <= merged.shrink2_bottom_smooth;
      shrink2_bottom_detail <= merged.shrink2_bottom_detail;
      shrink2_bank <= bank[shrink2_owner];
      shrink2_noise <= noise[shrink2_owner];
      inverse2_step <= merged.inverse2_step;
      inverse2_first <= merged.inverse2_first;
      inverse2_final_odd <= merged.inverse2_final_odd;
      inverse2_phantom <= merged.inverse2_phantom;
      inverse2_rerun <= merged.inverse2_rerun;
      inverse1_step <= merged.inverse1_step;
      inverse1_first <= merged.inverse1_first;
      inverse1_final_odd <= merged.inverse1_final_odd;
      inverse1_phantom <= merged.inverse1_phantom;
      inverse1_rerun <= merged.inverse1_rerun;
      output_frame_first <= merged.output_frame_first;
      output_frame_last <= merged.output_frame_last;
      output_tag <= tag[output_owner];
    end
  end

  // pass starts at fixed slot cycles
  logic forward1_due;
  logic forward2_due;
  logic inverse2_due;
  logic inverse1_due;

  assign forward1_due = forward1_produce || forward1_final_even || forward1_final_odd || forward1_store_even || forward1_store_odd;
  assign forward2_due = forward2_produce || forward2_final_even || forward2_final_odd || forward2_store_even || forward2_store_odd || shrink2;
  assign inverse2_due = inverse2_step || inverse2_phantom || inverse2_rerun;
  assign inverse1_due = inverse1_step || inverse1_phantom || inverse1_rerun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward1_start <= 1'b0;
      forward2_start <= 1'b0;
      inverse2_start <= 1'b0;
      inverse1_start <= 1'b0;
      inverse1_prefetch <= 1'b0;
    end else begin
      inverse1_prefetch <= inverse1_due && slot_cycle == SLOT_COUNT_BITS'(PREFETCH1_CYCLE - 1);
      forward1_start <= forward1_due && slot_cycle == SLOT_COUNT_BITS'(FORWARD1_CYCLE - 1);
      forward2_start <= forward2_due && slot_cycle == SLOT_COUNT_BITS'(FORWARD2_CYCLE - 1);
      inverse2_start <= inverse2_due && slot_cycle == SLOT_COUNT_BITS'(INVERSE2_CYCLE - 1);
      inverse1_start <= inverse1_due && slot_cycle == SLOT_COUNT_BITS'(INVERSE1_CYCLE - 1);
    end
  end

  // Number a frame's groups from its first release, which comes after every group of the frame before.
  always_ff @(posedge clk) begin
    if (plan) begin
      for (int index = 0; index < 2; index++) begin
        if (command[index].release_before && command[index].release_before_first) begin
          group_base[index] <= groups_released;
        end
      end
    end
  end

  // count released and shrunk level-1 groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_released <= '0;
      groups_shrunk <= '0;
    end else begin
      groups_released <= groups_released + 32'(release_begin && release_before) + 32'(release_begin && release_last);
      groups_shrunk <= groups_shrunk + 32'(group_done);
    end
  end

  // banks held from a frame's first slot to its last output row
  always_comb begin
    bank_in_use = '0;
    for (int index = 0; index < 2; index++) begin
      if (active[index]) begin
        bank_in_use[bank[index]] = 1'b1;
      end
    end
  end

  // check frame overlap and level-1 shrink progress
  logic [31:0] step_group;

  always_comb begin
    step_group = '0;
    for (int index = 0; index < 2; index++) begin
      if (command[index].inverse1_step) begin
        step_group = group_base[index] + 32'((slot[index] - row_t'(12)) >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(new_frame && active[!newest] && !(height_known[!newest] && slot[!newest] == ends[!newest].output_last)))
        else $error("stripe_schedule: a third frame started while two are in flight");
      assert (!(plan && (command[0].forward1_produce || command[0].forward1_store_even || command[0].forward1_store_odd)
                     && (command[1].forward1_produce || command[1].forward1_store_even || command[1].forward1_store_odd)))
        else $error("stripe_schedule: two frames store level-1 rows in one slot");
      assert (!(plan && command[0].shrink2 && command[1].shrink2))
        else $error("stripe_schedule: two frames shrink level 2 in one slot");
      assert (!(plan && command[0].output_row && command[1].output_row))
        else $error("stripe_schedule: two output rows in one slot");
      assert (!(plan && merged.inverse1_step && groups_shrunk <= step_group))
        else $error("stripe_schedule: level-1 inverse step before its row was shrunk");
    end
  end

endmodule
