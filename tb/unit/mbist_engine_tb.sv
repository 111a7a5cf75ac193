// Memory BIST engine unit testbench
module mbist_engine_tb;

  localparam int DATA_MACROS = 16;
  localparam int RUN_CYCLES = 2 * 10 * 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic bist_en;
  logic data_ce;
  logic data_we;
  logic [7:0] data_addr;
  logic [63:0] data_wdata;
  logic [DATA_MACROS-1:0][63:0] data_rdata;
  logic [DATA_MACROS-1:0][63:0] seen_rdata;
  logic weight_ce;
  logic weight_we;
  logic [5:0] weight_addr;
  logic [255:0] weight_wdata;
  logic [255:0] weight_rdata;
  logic [255:0] seen_weight_rdata;

  logic traffic_ce = 1'b0;
  logic traffic_we = 1'b0;
  logic [7:0] traffic_addr = '0;
  logic [255:0] traffic_wdata = '0;
  logic readback = 1'b0;
  logic [7:0] readback_addr = '0;
  logic functional_ce;
  logic functional_we;
  logic [7:0] functional_addr;
  logic [255:0] functional_wdata;

  int fault_macro = -1;
  int fault_bit = 0;
  int fault_address = -1;
  logic [7:0] read_address;
  int errors = 0;

  always #0.5 clk = ~clk;

  for (genvar macro = 0; macro < DATA_MACROS; macro++) begin : g_data
    sram_256x64 u_memory (
      .clk(clk),
      .test_mode(1'b0),
      .ce(functional_ce),
      .we(functional_we),
      .addr(functional_addr),
      .wdata(functional_wdata[63:0]),
      .rdata(data_rdata[macro]),
      .bist_en(bist_en),
      .bist_ce(data_ce),
      .bist_we(data_we),
      .bist_addr(data_addr),
      .bist_wdata(data_wdata)
    );
  end

  sram_64x256 u_weight_memory (
    .clk(clk),
    .test_mode(1'b0),
    .ce(functional_ce),
    .we(functional_we),
    .addr(functional_addr[5:0]),
    .wdata(functional_wdata),
    .rdata(weight_rdata),
    .bist_en(bist_en),
    .bist_ce(weight_ce),
    .bist_we(weight_we),
    .bist_addr(weight_addr),
    .bist_wdata(weight_wdata)
  );

  mbist_engine #(
    .DATA_MACROS(DATA_MACROS)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .bist_en(bist_en),
    .data_ce(data_ce),
    .data_we(data_we),
    .data_addr(data_addr),
    .data_wdata(data_wdata),
    .data_rdata(seen_rdata),
    .weight_ce(weight_ce),
    .weight_we(weight_we),
    .weight_addr(weight_addr),
    .weight_wdata(weight_wdata),
    .weight_rdata(seen_weight_rdata)
  );

  // Plant a stuck bit on the read path of one macro, at one address or at all
  always @(posedge clk) read_address <= data_addr;

  always_comb begin
    seen_rdata = data_rdata;
    seen_weight_rdata = weight_rdata;
    if (fault_address < 0 || read_address == 8'(fault_address)) begin
      if (fault_macro >= 0 && fault_macro < DATA_MACROS) begin
        seen_rdata[fault_macro][fault_bit] = 1'b1;
      end
      if (fault_macro == DATA_MACROS) begin
        seen_weight_rdata[fault_bit] = 1'b0;
      end
    end
  end

  // Keep the functional port busy while BIST runs, so that BIST must override it
  always @(negedge clk) begin
    traffic_ce = 1'($urandom_range(1));
    traffic_we = 1'($urandom_range(1));
    traffic_addr = 8'($urandom);
    traffic_wdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  assign functional_ce = readback | (traffic_ce & bist_en);
  assign functional_we = readback ? 1'b0 : traffic_we;
  assign functional_addr = readback ? readback_addr : traffic_addr;
  assign functional_wdata = traffic_wdata;

  // Run one test and check its verdict and duration
  task automatic run(input string name, input logic expect_fail);
    int cycles;
    @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    if (mbist_done || mbist_fail) begin
      errors++;
      $display("BENCH FAIL %s: done or fail not cleared by start", name);
    end
    cycles = 1;
    while (!mbist_done && cycles < 2 * RUN_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (!mbist_done || cycles != RUN_CYCLES + 3) begin
      errors++;
      $display("BENCH FAIL %s: done %b after %0d cycles, expected %0d", name, mbist_done, cycles, RUN_CYCLES + 3);
    end
    if (mbist_fail !== expect_fail) begin
      errors++;
      $display("BENCH FAIL %s: fail %b, expected %b", name, mbist_fail, expect_fail);
    end
    $display("mbist_engine_tb: %s: done after %0d cycles, fail %b", name, cycles, mbist_fail);
    repeat (20) @(negedge clk);
    if (!mbist_done || mbist_fail !== expect_fail) begin
      errors++;
      $display("BENCH FAIL %s: done or fail did not hold", name);
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (mbist_done || mbist_fail || bist_en) begin
      errors++;
      $display("BENCH FAIL outputs active after reset");
    end

    run("fault free", 1'b0);

    // Check that the last background stays in every macro
    for (int address = 0; address < 256; address++) begin
      logic [63:0] background;
      background = {32{2'b10}} ^ {64{address[0]}};
      @(negedge clk);
      readback = 1'b1;
      readback_addr = 8'(address);
      @(negedge clk);
      readback = 1'b0;
      for (int macro = 0; macro < DATA_MACROS; macro++) begin
        if (data_rdata[macro] !== background) begin
          errors++;
          $display("BENCH FAIL macro %0d address %0d holds %h", macro, address, data_rdata[macro]);
        end
      end
      if (address < 64 && weight_rdata !== {4{background}}) begin
        errors++;
        $display("BENCH FAIL weight macro address %0d holds %h", address, weight_rdata);
      end
    end
    $display("mbist_engine_tb: final checkerboard read back through the functional ports");

    fault_macro = 7;
    fault_bit = 21;
    run("data macro 7 bit 21 stuck at 1", 1'b1);

    fault_address = 200;
    fault_macro = 15;
    fault_bit = 62;
    run("data macro 15 bit 62 stuck at 1 at address 200", 1'b1);

    fault_address = 3;
    fault_macro = DATA_MACROS;
    fault_bit = 255;
    run("weight macro bit 255 stuck at 0 at address 3", 1'b1);

    fault_macro = -1;
    fault_address = -1;
    run("fault free again", 1'b0);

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
