// Window copies and inverse kept rows
module window_rows (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [1:0]       phase,

  // macro 4: int8 copy rows, scheduled by the shrink
  input  logic             copy_ce,
  input  logic             copy_we,
  input  logic [7:0]       copy_address,
  input  logic [63:0]      copy_wdata,
  output logic [63:0]      copy_rdata,

  // macro 5: level-2 inverse state
  input  logic             level2_ce,
  input  logic             level2_we,
  input  logic [7:0]       level2_address,
  input  logic [63:0]      level2_wdata,
  output logic [63:0]      level2_rdata,

  // macro 6: level-1 inverse kept row
  input  logic             level1_ce,
  input  logic             level1_we,
  input  logic [7:0]       level1_address,
  input  logic [63:0]      level1_wdata,
  output logic [63:0]      level1_rdata,

  // BIST port of each of the three macros
  input  logic [2:0]       bist_en,
  input  logic [2:0]       bist_ce,
  input  logic [2:0]       bist_we,
  input  logic [2:0][7:0]  bist_addr,
  input  logic [2:0][63:0] bist_wdata,
  output logic [2:0][63:0] bist_rdata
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

  sram_256x64 u_copy (
    .clk(clk),
    .test_mode(test_mode),
    .ce(copy_ce),
    .we(copy_we),
    .addr(copy_address),
    .wdata(copy_wdata),
    .rdata(copy_rdata),
    .bist_en(bist_en[0]),
    .bist_ce(bist_ce[0]),
    .bist_we(bist_we[0]),
    .bist_addr(bist_addr[0]),
    .bist_wdata(bist_wdata[0])
  );

  sram_256x64 u_level2 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(level2_ce),
    .we(level2_we),
    .addr(level2_address),
    .wdata(level2_wdata),
    .rdata(level2_rdata),
    .bist_en(bist_en[1]),
    .bist_ce(bist_ce[1]),
    .bist_we(bist_we[1]),
    .bist_addr(bist_addr[1]),
    .bist_wdata(bist_wdata[1])
  );

  sram_256x64 u_level1 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(level1_ce),
    .we(level1_we),
    .addr(level1_address),
    .wdata(level1_wdata),
    .rdata(level1_rdata),
    .bist_en(bist_en[2]),
    .bist_ce(bist_ce[2]),
    .bist_we(bist_we[2]),
    .bist_addr(bist_addr[2]),
    .bist_wdata(bist_wdata[2])
  );

  assign bist_rdata = {level1_rdata, level2_rdata, copy_rdata};

  // check address ranges and the four-cycle schedule
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(copy_ce && copy_address > 8'd247))
        else $error("window_rows: copy address %0d out of range", copy_address);
      assert (!(level2_ce && level2_address > 8'd247))
        else $error("window_rows: level-2 state address %0d out of range", level2_address);
      assert (!(level1_ce && level1_address > 8'd247))
        else $error("window_rows: level-1 kept row address %0d out of range", level1_address);
      assert (!(copy_ce && !copy_we && phase[1]))
        else $error("window_rows: copy read in phase %0d", phase);
      assert (!(copy_ce && copy_we && !phase[1]))
        else $error("window_rows: copy write in phase %0d", phase);
      assert (!(level2_ce && phase != (level2_we ? 2'd2 : 2'd0)))
        else $error("window_rows: level-2 state access in phase %0d", phase);
      assert (!(level1_ce && phase != (level1_we ? 2'd2 : 2'd0)))
        else $error("window_rows: level-1 kept row access in phase %0d", phase);
    end
  end

endmodule
