// Shrinkage network engine
module shrink_engine #(
  parameter int HIDDEN_CHANNELS = melodica_pkg::HIDDEN_CHANNELS,
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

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

  localparam int ENGINE_LATENCY = 16;
  localparam int INPUTS = 10;
  localparam int GROUPS = (HIDDEN_CHANNELS + 3) / 4;
  localparam int SLOTS = 4;
  localparam int SUM_BITS = 25;
  localparam int MAX_TERMS = 20;

  typedef logic [SUM_BITS-1:0] sum_t;
  typedef logic [MAX_TERMS-1:0][SUM_BITS-1:0] terms_t;
  typedef logic [3:0][SUM_BITS-1:0] reduced_t;

  // Add two numbers through a parallel prefix carry network
  function automatic sum_t prefix_add(input sum_t first, input sum_t second);
    sum_t carry_generate;
    sum_t carry_propagate;
    sum_t next_generate;
    sum_t next_propagate;
    carry_generate = first & second;
    carry_propagate = first ^ second;
    for (int distance = 1; distance < SUM_BITS; distance = 2 * distance) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int position = distance; position < SUM_BITS; position++) begin
        next_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - distance]);
        next_propagate[position] = carry_propagate[position] & carry_propagate[position - distance];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return (first ^ second) ^ {carry_generate[SUM_BITS-2:0], 1'b0};
  endfunction

  // Reduce count terms to target terms with rows of 3:2 compressors
  function automatic reduced_t compress(input terms_t terms, input int count, input int target);
    terms_t level;
    terms_t next;
    reduced_t reduced;
    int made;
    int groups;
    level = terms;
    while (count > target) begin
      made = 0;
      groups = 0;
      next = '0;
      for (int index = 0; index + 2 < count && made + count - index > target; index += 3) begin
        next[made] = level[index] ^ level[index + 1] ^ level[index + 2];
        next[made + 1] = ((level[index] & level[index + 1]) | (level[index] & level[index + 2]) | (level[index + 1] & level[index + 2])) << 1;
        made += 2;
        groups++;
      end
      for (int index = 3 * groups; index < count; index++) begin
        next[made] = level[index];
        made++;
      end
      level = next;
      count = made;
    end
    reduced = '0;
    for (int index = 0; index < count; index++) begin
      reduced[index] = level[index];
    end
    return reduced;
  endfunction

  // Multiply by the low weight nibble as unsigned and the high one as signed
  function automatic logic [1:0][11:0] nibble_products(input sum_t value, input logic [7:0] weight);
    terms_t low_rows;
    terms_t high_rows;
    reduced_t low_pair;
    reduced_t high_pair;
    logic [1:0][11:0] products;
    low_rows = '0;
    high_rows = '0;
    for (int row = 0; row < 4; row++) begin
      low_rows[row] = weight[row] ? value << row : '0;
    end
    for (int row = 0; row < 3; row++) begin
      high_rows[row] = weight[4 + row] ? value << row : '0;
    end

    // Subtract the row of the signed top bit as its complement plus one
    high_rows[3] = weight[7] ? ~(value << 3) : '0;
    high_rows[4] = SUM_BITS'(weight[7]);

    low_pair = compress(low_rows, 4, 2);
    high_pair = compress(high_rows, 5, 2);
    products[0] = 12'(prefix_add(low_pair[0], low_pair[1]));
    products[1] = 12'(prefix_add(high_pair[0], high_pair[1]));
    return products;
  endfunction

  // Return the byte of word p that holds the output weight of lane g
  function automatic int output_weight_byte(input int group);
    if (group == 0) begin
      return 30;
    end
    if (group == 1) begin
      return 31;
    end
    return 20;
  endfunction

  // Mark the phases in which hidden lane g carries a present channel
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
  reduced_t channel_terms [GROUPS];
  logic [19:10] channel_upper [GROUPS][2];
  logic [9:6] channel_lower [GROUPS];
  logic channel_carry [GROUPS];
  logic [3:0] hidden_phase;
  logic [7:0] hidden_value [GROUPS];

  logic [7:0] output_weight [GROUPS][5];
  logic [7:0] output_hidden [GROUPS];
  logic [11:0] output_low [GROUPS];
  logic signed [11:0] output_high [GROUPS];
  logic [1:0][19:0] total_terms;
  logic [19:5] total;

  logic signed [15:0] gain_coef;
  reduced_t scaled_terms;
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
    if (rst_n && start) begin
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
        logic [1:0][11:0] products;
        products = nibble_products(SUM_BITS'(inputs[index]), hidden_weight[group][index]);
        product_low[group][index] <= products[0];
        product_high[group][index] <= products[1];
      end
    end

    // Reduce the products of the channel to three terms
    always_ff @(posedge clk) begin
      terms_t terms;
      terms = '0;
      for (int index = 0; index < INPUTS; index++) begin
        terms[2 * index] = SUM_BITS'(product_low[group][index]);
        terms[2 * index + 1] = SUM_BITS'(product_high[group][index]) << 4;
      end
      channel_terms[group] <= compress(terms, 2 * INPUTS, 3);
    end

    // Add the lower ten bits of the channel terms
    always_ff @(posedge clk) begin
      terms_t terms;
      reduced_t pair;
      sum_t lower;
      terms = '0;
      for (int index = 0; index < 3; index++) begin
        terms[index] = channel_terms[group][index];
      end
      pair = compress(terms, 3, 2);
      lower = prefix_add(SUM_BITS'(pair[0][9:0]), SUM_BITS'(pair[1][9:0]));
      channel_lower[group] <= lower[9:6];
      channel_carry[group] <= lower[10];
      channel_upper[group][0] <= pair[0][19:10];
      channel_upper[group][1] <= pair[1][19:10];
    end

    // Add the upper bits, then rectify and saturate the hidden value
    always_ff @(posedge clk) begin
      sum_t upper;
      logic [19:6] accumulator;
      upper = prefix_add(SUM_BITS'({channel_upper[group][0], 1'b1}), SUM_BITS'({channel_upper[group][1], channel_carry[group]}));
      accumulator = {upper[10:1], channel_lower[group]};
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
      logic [1:0][11:0] products;
      products = nibble_products(SUM_BITS'(output_hidden[group]), output_weight[group][4]);
      output_low[group] <= products[0];
      output_high[group] <= products[1];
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
  always_ff @(posedge clk) begin
    terms_t terms;
    reduced_t pair;
    terms = '0;
    for (int group = 0; group < GROUPS; group++) begin
      terms[2 * group] = SUM_BITS'(output_low[group]);
      terms[2 * group + 1] = SUM_BITS'(output_high[group]) << 4;
    end
    terms[2 * GROUPS] = stage_valid[9] ? '0 : SUM_BITS'(total_terms[0]);
    terms[2 * GROUPS + 1] = stage_valid[9] ? '0 : SUM_BITS'(total_terms[1]);
    pair = compress(terms, 2 * GROUPS + 2, 2);
    total_terms[0] <= 20'(pair[0]);
    total_terms[1] <= 20'(pair[1]);
  end

  // Add the accumulated terms
  always_ff @(posedge clk) begin
    sum_t sum;
    sum = prefix_add(SUM_BITS'(total_terms[0]), SUM_BITS'(total_terms[1]));
    total <= sum[19:5];
    gain_coef <= slot_coef[read_slot];
  end

  // Scale by the unsaturated gain bits and add the rounding constant
  always_ff @(posedge clk) begin
    terms_t terms;
    terms = '0;
    for (int position = 0; position < 8; position++) begin
      terms[position] = total[5 + position] ? SUM_BITS'(gain_coef) << position : '0;
    end
    terms[8] = SUM_BITS'(128);
    scaled_terms <= compress(terms, 9, 2);
    gain_zero <= total[19];
    gain_full <= !total[19] && |total[18:13];
  end

  // Rectify and saturate at the output, because a gain of 0 gives 0 and a gain of 256 gives the coefficient
  assign rounded = prefix_add(scaled_terms[0], scaled_terms[1]);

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
