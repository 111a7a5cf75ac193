// March C- memory BIST engine
module mbist_engine #(
  parameter int DATA_MACROS = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // control
  input  logic                             mbist_start,
  output logic                             mbist_done,
  output logic                             mbist_fail,

  // BIST port of every macro
  output logic                             bist_en,

  // shared by the 256x64 macros
  output logic                             data_ce,
  output logic                             data_we,
  output logic [7:0]                       data_addr,
  output logic [63:0]                      data_wdata,
  input  logic [DATA_MACROS-1:0][63:0]     data_rdata,

  // weight macro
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

  logic       descending;
  logic       next_descending;
  logic       last_at_address;
  logic       last_address;
  logic       last_access;
  logic       polarity;
  logic [63:0] pattern;

  logic       check_data;
  logic       check_weight;
  logic       check_checkerboard;
  logic       check_polarity;
  logic       check_parity;
  logic [63:0] expected;
  logic [DATA_MACROS:0] mismatch;
  logic [1:0] finishing;

  // Decode the March C- element
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign last_at_address = writing || element == LAST_ELEMENT;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign last_access = last_at_address && last_address && element == LAST_ELEMENT && checkerboard;

  // Write the complement of what the element reads
  always_comb begin
    if (writing) begin
      polarity = element == 3'd1 || element == 3'd3;
    end else begin
      polarity = element == 3'd2 || element == 3'd4;
    end
  end

  // Build the solid or checkerboard background
  assign pattern = (checkerboard ? {32{2'b10}} ^ {64{address[0]}} : 64'd0) ^ {64{polarity}};

  // Step through addresses, elements and backgrounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      writing <= 1'b1;
    end else if (mbist_start) begin
      running <= 1'b1;
      checkerboard <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      writing <= 1'b1;
    end else if (running) begin
      if (!last_at_address) begin
        writing <= 1'b1;
      end else if (!last_address) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
        writing <= element == 3'd0;
      end else if (element != LAST_ELEMENT) begin
        element <= element + 3'd1;
        address <= next_descending ? 8'd255 : 8'd0;
        writing <= 1'b0;
      end else if (!checkerboard) begin
        checkerboard <= 1'b1;
        element <= 3'd0;
        address <= 8'd0;
        writing <= 1'b1;
      end else begin
        running <= 1'b0;
      end
    end
  end

  // Drive the BIST ports
  assign bist_en = running;
  assign data_ce = running;
  assign data_we = writing;
  assign data_addr = address;
  assign data_wdata = pattern;

  // Cover only the 64 low addresses of the weight macro
  assign weight_ce = running && address[7:6] == 2'b00;
  assign weight_we = writing;
  assign weight_addr = address[5:0];
  assign weight_wdata = {4{pattern}};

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
    check_checkerboard <= checkerboard;
    check_polarity <= polarity;
    check_parity <= address[0];
  end

  assign expected = (check_checkerboard ? {32{2'b10}} ^ {64{check_parity}} : 64'd0) ^ {64{check_polarity}};

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_start) begin
      mismatch <= '0;
    end else begin
      for (int macro = 0; macro < DATA_MACROS; macro++) begin
        mismatch[macro] <= check_data && data_rdata[macro] != expected;
      end
      mismatch[DATA_MACROS] <= check_weight && weight_rdata != {4{expected}};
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
