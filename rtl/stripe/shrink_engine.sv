// Shrinkage network engine
module shrink_engine #(
  parameter int HIDDEN_CHANNELS = melodica_pkg::HIDDEN_CHANNELS,
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // coefficient in
  input  logic                 start,
  input  logic [71:0]          start_window,
  input  logic signed [15:0]   start_coef,
  input  logic [2:0]           start_subband,
  input  logic                 start_bank,
  input  logic [6:0]           start_noise,
  input  logic [TAG_WIDTH-1:0] start_tag,

  // weight read, word returned two cycles later
  output logic                 weight_read,
  output logic [5:0]           weight_address,
  input  logic [255:0]         weight_word,

  // coefficient out
  output logic                 result_valid,
  output logic signed [15:0]   result_coef,
  output logic [TAG_WIDTH-1:0] result_tag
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

  localparam int ENGINE_LATENCY = 16;
  localparam int INPUTS = 10;
  localparam int GROUPS = (HIDDEN_CHANNELS + 3) / 4;
  localparam int SLOTS = 4;
  localparam int SUM_BITS = 25;
  localparam int CHANNEL_TERMS = 2 * INPUTS;
  localparam int CHANNEL_ROWS = tree_rows(CHANNEL_TERMS, 3);
  localparam int OUTPUT_TERMS = 2 * GROUPS + 2;
  localparam int OUTPUT_ROWS = tree_rows(OUTPUT_TERMS, 2);
  localparam int SCALE_TERMS = 9;
  localparam int SCALE_ROWS = tree_rows(SCALE_TERMS, 2);

  typedef logic [SUM_BITS-1:0] sum_t;

  // Count the 3:2 compressors of one row that reduce count terms toward target
  function automatic int row_adders(input int count, input int target);
    return count / 3 < count - target ? count / 3 : count - target;
  endfunction

  // Count the terms left after a number of compressor rows
  function automatic int terms_after(input int count, input int target, input int rows);
    int left;
    left = count;
    for (int row = 0; row < rows; row++) begin
      left = left - row_adders(left, target);
    end
    return left;
  endfunction

  // Count the compressor rows that reduce count terms to target
  function automatic int tree_rows(input int count, input int target);
    int rows;
    rows = 0;
    while (terms_after(count, target, rows) > target) begin
      rows++;
    end
    return rows;
  endfunction

  // Compress three terms into sum and carry
  function automatic sum_t sum_bits(input sum_t first, input sum_t second, input sum_t third);
    return first ^ second ^ third;
  endfunction

  function automatic sum_t carry_bits(input sum_t first, input sum_t second, input sum_t third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Multiply by one weight nibble, unsigned or with a signed top bit
  function automatic logic [11:0] nibble_product(input sum_t value, input logic [3:0] nibble, input logic top_signed);
    sum_t row0;
    sum_t row1;
    sum_t row2;
    sum_t row3;
    sum_t first_sum;
    sum_t first_carry;
    sum_t second_sum;
    sum_t second_carry;
    row0 = nibble[0] ? value : '0;
    row1 = nibble[1] ? value << 1 : '0;
    row2 = nibble[2] ? value << 2 : '0;

    // Subtract a signed top row as its complement plus one
    row3 = nibble[3] ? (top_signed ? ~(value << 3) : value << 3) : '0;

    first_sum = sum_bits(row0, row1, row2);
    first_carry = carry_bits(row0, row1, row2);
    second_sum = sum_bits(first_sum, first_carry, row3);
    second_carry = carry_bits(first_sum, first_carry, row3) | SUM_BITS'(top_signed & nibble[3]);
    return 12'(second_sum + second_carry);
  endfunction

  // Locate the output weight byte of each output lane
  function automatic int output_weight_byte(input int group);
    if (group == 0) begin
      return 30;
    end
    if (group == 1) begin
      return 31;
    end
    return 20;
  endfunction

  // Mark the phases in which a hidden lane group carries a present channel
  function automatic logic [3:0] channel_mask(input int group);
    logic [3:0] mask;
    for (int phase = 0; phase < 4; phase++) begin
      mask[phase] = (phase + 4 * group) < HIDDEN_CHANNELS;
    end
    return mask;
  endfunction

  logic [ENGINE_LATENCY-1:1] stage_valid;

  logic [1:0] weight_phase;
  logic       weight_bank;
  logic [2:0] weight_subband;

  logic [71:0] held_window;
  logic [6:0]  held_noise;
  logic signed [7:0] inputs [INPUTS];

  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic signed [15:0] slot_coef [SLOTS];
  logic [TAG_WIDTH-1:0] slot_tag [SLOTS];

  logic [7:0] hidden_weight [GROUPS][INPUTS];
  logic signed [11:0] product_low [GROUPS][INPUTS];
  logic signed [11:0] product_high [GROUPS][INPUTS];
  sum_t channel_terms [GROUPS][3];
  logic [19:10] channel_upper [GROUPS][2];
  logic [9:6] channel_lower [GROUPS];
  logic channel_carry [GROUPS];
  logic [3:0] hidden_phase;
  logic [7:0] hidden_value [GROUPS];

  logic [7:0] output_weight [GROUPS][5];
  logic [7:0] output_hidden [GROUPS];
  logic [11:0] output_low [GROUPS];
  logic signed [11:0] output_high [GROUPS];
  logic [19:0] total_terms [2];
  logic [19:5] total;

  logic signed [15:0] gain_coef;
  sum_t scaled_terms [2];
  logic gain_zero;
  logic gain_full;
  sum_t rounded;

  // Track each coefficient through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ENGINE_LATENCY-2:1], start};
    end
  end

  // Check the start spacing
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && start) begin
      assert (stage_valid[3:1] == 3'b000);
    end
  end

  // Read the four weight words of the subband
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_read <= 1'b0;
      weight_phase <= 2'd0;
    end else if (start) begin
      weight_read <= 1'b1;
      weight_phase <= 2'd0;
    end else if (weight_read) begin
      weight_read <= weight_phase != 2'd3;
      weight_phase <= weight_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      weight_bank <= start_bank;
      weight_subband <= start_subband;
    end
  end

  assign weight_address = {weight_bank, weight_subband, weight_phase};

  // Hold the window until the lanes take it
  always_ff @(posedge clk) begin
    if (start) begin
      held_window <= start_window;
      held_noise <= start_noise;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      for (int index = 0; index < INPUTS - 1; index++) begin
        inputs[index] <= held_window[8 * index +: 8];
      end
      inputs[INPUTS - 1] <= {1'b0, held_noise};
    end
  end

  // Keep coefficient and tag until the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
    end else begin
      if (start) begin
        write_slot <= write_slot + 2'd1;
      end
      if (stage_valid[ENGINE_LATENCY - 1]) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_coef[write_slot] <= start_coef;
      slot_tag[write_slot] <= start_tag;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    // Register the weight bytes at the lanes
    always_ff @(posedge clk) begin
      for (int index = 0; index < INPUTS; index++) begin
        hidden_weight[group][index] <= weight_word[8 * (INPUTS * group + index) +: 8];
      end
    end

    // Multiply by each weight nibble
    for (genvar index = 0; index < INPUTS; index++) begin : g_lane
      always_ff @(posedge clk) begin
        product_low[group][index] <= nibble_product(SUM_BITS'(inputs[index]), hidden_weight[group][index][3:0], 1'b0);
        product_high[group][index] <= nibble_product(SUM_BITS'(inputs[index]), hidden_weight[group][index][7:4], 1'b1);
      end
    end

    // Reduce the products of the channel to three terms
    for (genvar row = 0; row <= CHANNEL_ROWS; row++) begin : g_channel_level
      localparam int COUNT = terms_after(CHANNEL_TERMS, 3, row);

      // Keep each adder row in its own array, because Verilator takes one array over all rows for circular logic and evaluates it until it settles
      sum_t terms [COUNT];

      if (row == 0) begin : g_product
        for (genvar index = 0; index < INPUTS; index++) begin : g_term
          assign terms[2 * index] = SUM_BITS'(product_low[group][index]);
          assign terms[2 * index + 1] = SUM_BITS'(product_high[group][index]) << 4;
        end
      end else begin : g_compress
        localparam int ABOVE = terms_after(CHANNEL_TERMS, 3, row - 1);
        localparam int ADDERS = row_adders(ABOVE, 3);

        for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
          assign terms[2 * adder] = sum_bits(g_channel_level[row - 1].terms[3 * adder], g_channel_level[row - 1].terms[3 * adder + 1], g_channel_level[row - 1].terms[3 * adder + 2]);
          assign terms[2 * adder + 1] = carry_bits(g_channel_level[row - 1].terms[3 * adder], g_channel_level[row - 1].terms[3 * adder + 1], g_channel_level[row - 1].terms[3 * adder + 2]);
        end

        for (genvar index = 3 * ADDERS; index < ABOVE; index++) begin : g_pass
          assign terms[index - ADDERS] = g_channel_level[row - 1].terms[index];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < 3; index++) begin
        channel_terms[group][index] <= g_channel_level[CHANNEL_ROWS].terms[index];
      end
    end

    // Add the lower ten bits of the channel terms
    always_ff @(posedge clk) begin
      sum_t first;
      sum_t second;
      logic [10:0] lower;
      first = sum_bits(channel_terms[group][0], channel_terms[group][1], channel_terms[group][2]);
      second = carry_bits(channel_terms[group][0], channel_terms[group][1], channel_terms[group][2]);
      lower = {1'b0, first[9:0]} + {1'b0, second[9:0]};
      channel_lower[group] <= lower[9:6];
      channel_carry[group] <= lower[10];
      channel_upper[group][0] <= first[19:10];
      channel_upper[group][1] <= second[19:10];
    end

    // Add the upper bits, then rectify and saturate the hidden value
    always_ff @(posedge clk) begin
      logic [19:6] accumulator;
      accumulator = {channel_upper[group][0] + channel_upper[group][1] + 10'(channel_carry[group]), channel_lower[group]};
      if ((hidden_phase & channel_mask(group)) == 4'b0000 || accumulator[19]) begin
        hidden_value[group] <= 8'd0;
      end else if (|accumulator[18:14]) begin
        hidden_value[group] <= 8'd255;
      end else begin
        hidden_value[group] <= accumulator[13:6];
      end
    end

    // Delay the output weight to its hidden value
    always_ff @(posedge clk) begin
      output_weight[group][0] <= weight_word[8 * output_weight_byte(group) +: 8];
      output_weight[group][1] <= output_weight[group][0];
      output_weight[group][2] <= output_weight[group][1];
      output_weight[group][3] <= output_weight[group][2];
      output_weight[group][4] <= output_weight[group][3];
    end

    // Multiply the hidden value by the output weight
    always_ff @(posedge clk) begin
      output_low[group] <= nibble_product(SUM_BITS'(output_hidden[group]), output_weight[group][4][3:0], 1'b0);
      output_high[group] <= nibble_product(SUM_BITS'(output_hidden[group]), output_weight[group][4][7:4], 1'b1);
    end

  end

  assign hidden_phase = stage_valid[10:7];

  // Lanes 0 and 1 take their channel in the same phase
  assign output_hidden[0] = hidden_value[0];
  assign output_hidden[1] = hidden_value[1];

  // Delay lane 2 by two phases, because its output weights come in words 2 and 3
  if (GROUPS > 2) begin : g_late
    logic [7:0] hidden_late [2];

    always_ff @(posedge clk) begin
      hidden_late[0] <= hidden_value[2];
      hidden_late[1] <= hidden_late[0];
    end

    assign output_hidden[2] = hidden_late[1];
  end

  // Accumulate the output products of the four phases in carry-save form
  for (genvar row = 0; row <= OUTPUT_ROWS; row++) begin : g_output_level
    localparam int COUNT = terms_after(OUTPUT_TERMS, 2, row);
    sum_t terms [COUNT];

    if (row == 0) begin : g_product
      for (genvar group = 0; group < GROUPS; group++) begin : g_term
        assign terms[2 * group] = SUM_BITS'(output_low[group]);
        assign terms[2 * group + 1] = SUM_BITS'(output_high[group]) << 4;
      end

      assign terms[2 * GROUPS] = stage_valid[9] ? '0 : SUM_BITS'(total_terms[0]);
      assign terms[2 * GROUPS + 1] = stage_valid[9] ? '0 : SUM_BITS'(total_terms[1]);
    end else begin : g_compress
      localparam int ABOVE = terms_after(OUTPUT_TERMS, 2, row - 1);
      localparam int ADDERS = row_adders(ABOVE, 2);

      for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
        assign terms[2 * adder] = sum_bits(g_output_level[row - 1].terms[3 * adder], g_output_level[row - 1].terms[3 * adder + 1], g_output_level[row - 1].terms[3 * adder + 2]);
        assign terms[2 * adder + 1] = carry_bits(g_output_level[row - 1].terms[3 * adder], g_output_level[row - 1].terms[3 * adder + 1], g_output_level[row - 1].terms[3 * adder + 2]);
      end

      for (genvar index = 3 * ADDERS; index < ABOVE; index++) begin : g_pass
        assign terms[index - ADDERS] = g_output_level[row - 1].terms[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    total_terms[0] <= 20'(g_output_level[OUTPUT_ROWS].terms[0]);
    total_terms[1] <= 20'(g_output_level[OUTPUT_ROWS].terms[1]);
  end

  // Add the accumulated terms
  always_ff @(posedge clk) begin
    logic [19:0] sum;
    sum = total_terms[0] + total_terms[1];
    total <= sum[19:5];
    gain_coef <= slot_coef[read_slot];
  end

  // Scale by the unsaturated gain bits and add the rounding constant
  for (genvar row = 0; row <= SCALE_ROWS; row++) begin : g_scale_level
    localparam int COUNT = terms_after(SCALE_TERMS, 2, row);
    sum_t terms [COUNT];

    if (row == 0) begin : g_product
      for (genvar position = 0; position < 8; position++) begin : g_term
        assign terms[position] = total[5 + position] ? SUM_BITS'(gain_coef) << position : '0;
      end

      assign terms[8] = SUM_BITS'(128);
    end else begin : g_compress
      localparam int ABOVE = terms_after(SCALE_TERMS, 2, row - 1);
      localparam int ADDERS = row_adders(ABOVE, 2);

      for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
        assign terms[2 * adder] = sum_bits(g_scale_level[row - 1].terms[3 * adder], g_scale_level[row - 1].terms[3 * adder + 1], g_scale_level[row - 1].terms[3 * adder + 2]);
        assign terms[2 * adder + 1] = carry_bits(g_scale_level[row - 1].terms[3 * adder], g_scale_level[row - 1].terms[3 * adder + 1], g_scale_level[row - 1].terms[3 * adder + 2]);
      end

      for (genvar index = 3 * ADDERS; index < ABOVE; index++) begin : g_pass
        assign terms[index - ADDERS] = g_scale_level[row - 1].terms[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    scaled_terms[0] <= g_scale_level[SCALE_ROWS].terms[0];
    scaled_terms[1] <= g_scale_level[SCALE_ROWS].terms[1];
    gain_zero <= total[19];
    gain_full <= !total[19] && |total[18:13];
  end

  // Rectify and saturate at the output, because a gain of 0 gives 0 and a gain of 256 gives the coefficient
  assign rounded = scaled_terms[0] + scaled_terms[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[ENGINE_LATENCY - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[ENGINE_LATENCY - 1]) begin
      if (gain_zero) begin
        result_coef <= 16'sd0;
      end else if (gain_full) begin
        result_coef <= slot_coef[read_slot];
      end else begin
        result_coef <= rounded[23:8];
      end
      result_tag <= slot_tag[read_slot];
    end
  end

endmodule
