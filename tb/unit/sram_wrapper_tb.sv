// SRAM wrapper unit testbench
module sram_wrapper_tb;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [255:0] wdata = '0;
  logic bist_en = 1'b0;
  logic bist_ce = 1'b0;
  logic bist_we = 1'b0;
  logic [7:0] bist_addr = '0;
  logic [255:0] bist_wdata = '0;
  logic [63:0] narrow_rdata;
  logic [255:0] weight_rdata;
  logic [255:0] wide_rdata;
  logic mux_select = 1'b0;
  logic slow_clk = 1'b0;
  logic muxed_clk;
  int errors = 0;
  int checks = 0;
  int gated_edges = 0;
  int access_cycles = 0;

  logic [63:0] narrow_expected [256];
  logic [255:0] weight_expected [64];
  logic [255:0] wide_expected [256];

  always #0.5 clk = ~clk;
  always #2 slow_clk = ~slow_clk;

  sram_256x64 u_narrow (
    .clk(clk),
    .test_mode(test_mode),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[63:0]),
    .rdata(narrow_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[63:0])
  );

  sram_64x256 u_weight (
    .clk(clk),
    .test_mode(test_mode),
    .ce(ce),
    .we(we),
    .addr(addr[5:0]),
    .wdata(wdata),
    .rdata(weight_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_wdata(bist_wdata)
  );

  sram_256x256 u_wide (
    .clk(clk),
    .test_mode(test_mode),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(wide_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  clock_mux u_clock_mux (
    .select(mux_select),
    .clk0(clk),
    .clk1(slow_clk),
    .clk_out(muxed_clk)
  );

  // Count macro clock edges and access cycles
  always @(posedge u_narrow.macro_clk) gated_edges <= gated_edges + 1;
  always @(posedge clk) begin
    if (u_narrow.macro_ce) begin
      access_cycles <= access_cycles + 1;
    end
  end

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic check(input string what, input logic [255:0] seen, input logic [255:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("BENCH FAIL %s: read %h, expected %h", what, seen, expected);
    end
  endtask

  // Drive one functional access, then compare the read word
  task automatic functional_access(input logic write, input logic [7:0] address, input logic [255:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
    if (!test_mode) begin
      check("narrow", {192'b0, narrow_rdata}, {192'b0, narrow_expected[address]});
      check("weight", weight_rdata, weight_expected[address[5:0]]);
      check("wide", wide_rdata, wide_expected[address]);
    end
    if (write && !test_mode) begin
      narrow_expected[address] = data[63:0];
      weight_expected[address[5:0]] = data;
      wide_expected[address] = data;
    end
  endtask

  task automatic bist_access(input logic write, input logic [7:0] address, input logic [255:0] data);
    @(negedge clk);
    bist_en = 1'b1;
    bist_ce = 1'b1;
    bist_we = write;
    bist_addr = address;
    bist_wdata = data;
    ce = 1'b1;
    we = 1'b1;
    wdata = ~data;
    @(negedge clk);
    bist_ce = 1'b0;
    bist_we = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    if (!test_mode) begin
      check("bist narrow", {192'b0, narrow_rdata}, {192'b0, narrow_expected[address]});
      check("bist wide", wide_rdata, wide_expected[address]);
    end
    if (write && !test_mode) begin
      narrow_expected[address] = data[63:0];
      weight_expected[address[5:0]] = data;
      wide_expected[address] = data;
    end
    bist_en = 1'b0;
  endtask

  initial begin
    logic [255:0] word;
    int edges_before;

    $display("sram_wrapper_tb: fill every word through the functional port");
    for (int address = 0; address < 256; address++) begin
      word = random_word();
      @(negedge clk);
      ce = 1'b1;
      we = 1'b1;
      addr = address[7:0];
      wdata = word;
      narrow_expected[address] = word[63:0];
      wide_expected[address] = word;
      if (address >= 192) begin
        weight_expected[address - 192] = word;
      end
    end
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;

    $display("sram_wrapper_tb: random reads and writes");
    for (int step = 0; step < 400; step++) begin
      functional_access(1'($urandom_range(1)), 8'($urandom_range(255)), random_word());
    end

    $display("sram_wrapper_tb: test mode blocks functional writes");
    test_mode = 1'b1;
    edges_before = gated_edges;
    for (int step = 0; step < 20; step++) begin
      functional_access(1'b1, 8'(step), random_word());
    end
    checks++;
    if (gated_edges != edges_before) begin
      errors++;
      $display("BENCH FAIL macro clock ran in test mode");
    end
    test_mode = 1'b0;
    for (int step = 0; step < 20; step++) begin
      functional_access(1'b0, 8'(step), '0);
    end

    $display("sram_wrapper_tb: BIST port overrides the functional port");
    for (int step = 0; step < 100; step++) begin
      bist_access(1'($urandom_range(1)), 8'($urandom_range(255)), random_word());
    end

    $display("sram_wrapper_tb: test mode blocks BIST accesses too");
    test_mode = 1'b1;
    edges_before = gated_edges;
    for (int step = 0; step < 20; step++) begin
      bist_access(1'b1, 8'($urandom_range(255)), random_word());
    end
    checks++;
    if (gated_edges != edges_before) begin
      errors++;
      $display("BENCH FAIL macro clock ran for BIST in test mode");
    end
    test_mode = 1'b0;
    for (int step = 0; step < 20; step++) begin
      bist_access(1'b0, 8'($urandom_range(255)), '0);
    end

    $display("sram_wrapper_tb: macro clock stops without access");
    repeat (10) @(negedge clk);
    checks++;
    if (gated_edges != access_cycles) begin
      errors++;
      $display("BENCH FAIL %0d macro clock edges for %0d access cycles", gated_edges, access_cycles);
    end

    $display("sram_wrapper_tb: clock mux selects each input");
    for (int step = 0; step < 16; step++) begin
      @(negedge clk);
      mux_select = 1'(step / 8);
      #0.25;
      checks++;
      if (muxed_clk !== (mux_select ? slow_clk : clk)) begin
        errors++;
        $display("BENCH FAIL clock mux output %b with select %b", muxed_clk, mux_select);
      end
    end

    $display("sram_wrapper_tb: %0d checks, %0d errors, %0d macro clock edges", checks, errors, gated_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
