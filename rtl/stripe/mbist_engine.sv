// March C- memory BIST engine
module mbist_engine #(
  parameter int DATA_MACROS = 16,
  parameter int DATA_COPIES = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // control
  input  logic                             mbist_start,
  output logic                             mbist_done,
  output logic                             mbist_fail,

  // 256x64 macros, one copy of the controls for each group of DATA_MACROS / DATA_COPIES
  output logic [DATA_COPIES-1:0]           bist_en,
  output logic [DATA_COPIES-1:0]           data_ce,
  output logic [DATA_COPIES-1:0]           data_we,
  output logic [DATA_COPIES-1:0][7:0]      data_addr,
  output logic [DATA_COPIES-1:0][63:0]     data_wdata,
  input  logic [DATA_MACROS-1:0][63:0]     data_rdata,

  // weight macro
  output logic                             weight_en,
  output logic                             weight_ce,
  output logic                             weight_we,
  output logic [5:0]                       weight_addr,
  output logic [255:0]                     weight_wdata,
  input  logic [255:0]                     weight_rdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic       checkerboard;
  logic [2:0] element;
  logic [7:0] address;
  logic       writing;

  logic       running_next;
  logic       checkerboard_next;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic       writing_next;

  logic       descending;
  logic       next_descending;
  logic       last_at_address;
  logic       last_address;
  logic       last_access;
  logic       polarity_next;
  logic       even_next;
  logic       odd_next;

  logic [DATA_COPIES-1:0] data_even;
  logic [DATA_COPIES-1:0] data_odd;
  logic [DATA_COPIES-1:0] expected_even;
  logic [DATA_COPIES-1:0] expected_odd;
  logic       weight_even;
  logic       weight_odd;
  logic       weight_expected_even;
  logic       weight_expected_odd;

  logic       check_data;
  logic       check_weight;
  logic [DATA_MACROS:0] mismatch;
  logic [1:0] finishing;

  // Decode the March C- element
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign last_at_address = writing || element == LAST_ELEMENT;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign last_access = last_at_address && last_address && element == LAST_ELEMENT && checkerboard;

  // Step through addresses, elements and backgrounds
  always_comb begin
    running_next = running;
    checkerboard_next = checkerboard;
    element_next = element;
    address_next = address;
    writing_next = writing;
    if (mbist_start) begin
      running_next = 1'b1;
      checkerboard_next = 1'b0;
      element_next = 3'd0;
      address_next = 8'd0;
      writing_next = 1'b1;
    end else if (running) begin
      if (!last_at_address) begin
        writing_next = 1'b1;
      end else if (!last_address) begin
        address_next = descending ? address - 8'd1 : address + 8'd1;
        writing_next = element == 3'd0;
      end else if (element != LAST_ELEMENT) begin
        element_next = element + 3'd1;
        address_next = next_descending ? 8'd255 : 8'd0;
        writing_next = 1'b0;
      end else if (!checkerboard) begin
        checkerboard_next = 1'b1;
        element_next = 3'd0;
        address_next = 8'd0;
        writing_next = 1'b1;
      end else begin
        running_next = 1'b0;
      end
    end
  end

  // Keep the state apart from the copies, which share its next value
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      writing <= 1'b1;
    end else begin
      running <= running_next;
      checkerboard <= checkerboard_next;
      element <= element_next;
      address <= address_next;
      writing <= writing_next;
    end
  end

  // Write the complement of what the element reads
  always_comb begin
    if (writing_next) begin
      polarity_next = element_next == 3'd1 || element_next == 3'd3;
    end else begin
      polarity_next = element_next == 3'd2 || element_next == 3'd4;
    end
  end

  // Form the even and odd bits of the solid or checkerboard background
  assign even_next = (checkerboard_next & address_next[0]) ^ polarity_next;
  assign odd_next = (checkerboard_next & ~address_next[0]) ^ polarity_next;

  // Register the controls of each copy from the next state, so that they keep the cycle of the
  // state and each copy is placed beside its own macros. Keep stops synthesis from merging the
  // copies back into one register that fans out to every macro pin. Only the selects are reset,
  // because the wrappers use the other controls only while BIST selects them.
  for (genvar copy = 0; copy < DATA_COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_en[copy] <= 1'b0;
        data_ce[copy] <= 1'b0;
      end else begin
        bist_en[copy] <= running_next;
        data_ce[copy] <= running_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      data_we[copy] <= writing_next;
      data_addr[copy] <= address_next;
      data_even[copy] <= even_next;
      data_odd[copy] <= odd_next;
    end

    assign data_wdata[copy] = {32{data_odd[copy], data_even[copy]}};

    // Expect one cycle later what was written or read
    always_ff @(posedge clk) begin
      expected_even[copy] <= data_even[copy];
      expected_odd[copy] <= data_odd[copy];
    end
  end

  // Cover only the 64 low addresses of the weight macro, from a copy of its own
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_en <= 1'b0;
      weight_ce <= 1'b0;
    end else begin
      weight_en <= running_next;
      weight_ce <= running_next && address_next[7:6] == 2'b00;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    weight_we <= writing_next;
    weight_addr <= address_next[5:0];
    weight_even <= even_next;
    weight_odd <= odd_next;
  end

  assign weight_wdata = {128{weight_odd, weight_even}};

  always_ff @(posedge clk) begin
    weight_expected_even <= weight_even;
    weight_expected_odd <= weight_odd;
  end

  // Compare the read words one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n || mbist_start) begin
      check_data <= 1'b0;
      check_weight <= 1'b0;
    end else begin
      check_data <= running && !writing;
      check_weight <= running && !writing && address[7:6] == 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_start) begin
      mismatch <= '0;
    end else begin
      for (int macro = 0; macro < DATA_MACROS; macro++) begin
        mismatch[macro] <= check_data && data_rdata[macro] != {32{expected_odd[macro * DATA_COPIES / DATA_MACROS], expected_even[macro * DATA_COPIES / DATA_MACROS]}};
      end
      mismatch[DATA_MACROS] <= check_weight && weight_rdata != {128{weight_expected_odd, weight_expected_even}};
    end
  end

  // Report after the last compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 2'b00;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (mbist_start) begin
      finishing <= 2'b00;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      finishing <= {finishing[0], running && last_access};
      if (finishing[1]) begin
        mbist_done <= 1'b1;
      end
      if (mismatch != '0) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
