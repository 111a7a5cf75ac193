// Weight store unit testbench
module weight_store_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic read_enable = 1'b0;
  logic [5:0] read_address = '0;
  logic [255:0] read_data;
  logic wgt_req = 1'b0;
  logic [5:0] wgt_addr = '0;
  logic [255:0] wgt_data = '0;
  logic wgt_ack;
  logic [1:0] bank_in_use = 2'b00;
  logic commit_pending;
  logic bist_en = 1'b0;
  logic [255:0] bist_rdata;

  logic [255:0] expected [64];
  logic [5:0] read_history [3];
  logic read_valid_history [3];
  int errors = 0;
  int acks = 0;
  int cycle = 0;

  always #0.5 clk = ~clk;

  weight_store u_weight_store (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .wgt_req(wgt_req),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .wgt_ack(wgt_ack),
    .bank_in_use(bank_in_use),
    .commit_pending(commit_pending),
    .bist_en(bist_en),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(6'd0),
    .bist_wdata(256'd0),
    .bist_rdata(bist_rdata)
  );

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Check each read two cycles after its request, and count acknowledges
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (read_valid_history[1] && read_data !== expected[read_history[1]]) begin
      errors++;
      $display("BENCH FAIL cycle %0d: read of word %0d gave %h, expected %h", cycle, read_history[1],
               read_data, expected[read_history[1]]);
    end
    if (wgt_ack) begin
      acks++;
    end
    read_history[1] <= read_history[0];
    read_valid_history[1] <= read_valid_history[0];
    read_history[0] <= read_address;
    read_valid_history[0] <= read_enable && rst_n;
  end

  // Request one word and wait for its acknowledge, with a bound
  task automatic write_word(input logic [5:0] address, input int hold_cycles, output int wait_cycles);
    logic [255:0] word;
    word = random_word();
    @(negedge clk);
    wgt_req = 1'b1;
    wgt_addr = address;
    wgt_data = word;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!wgt_ack && wait_cycles < 200);
    if (!wgt_ack) begin
      errors++;
      $display("BENCH FAIL no acknowledge for word %0d", address);
    end
    expected[address] = word;
    repeat (hold_cycles) @(negedge clk);
    wgt_req = 1'b0;
    wgt_data = random_word();
  endtask

  task automatic expect_acks(input string what, input int count);
    #0.1;
    if (acks != count) begin
      errors++;
      $display("BENCH FAIL %s: %0d acknowledges, expected %0d", what, acks, count);
    end
  endtask

  initial begin
    int wait_cycles;

    for (int address = 0; address < 64; address++) begin
      expected[address] = 'x;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    if (wgt_ack || commit_pending) begin
      errors++;
      $display("BENCH FAIL acknowledge or pending set after reset");
    end

    $display("weight_store_tb: fill both banks while the engine is idle");
    for (int address = 0; address < 64; address++) begin
      write_word(6'(address), address % 3, wait_cycles);
      if (wait_cycles != 2) begin
        errors++;
        $display("BENCH FAIL idle commit of word %0d took %0d cycles", address, wait_cycles);
      end
    end
    expect_acks("fill", 64);

    $display("weight_store_tb: engine reads hold a commit off");
    fork
      begin
        for (int step = 0; step < 60; step++) begin
          @(negedge clk);
          read_enable = 1'b1;
          read_address = 6'($urandom);
        end
        @(negedge clk);
        read_enable = 1'b0;
      end
      begin
        repeat (3) @(negedge clk);
        write_word(6'd5, 0, wait_cycles);
        if (wait_cycles < 50) begin
          errors++;
          $display("BENCH FAIL commit after %0d cycles while the engine read every cycle", wait_cycles);
        end
      end
    join
    expect_acks("read hold-off", 65);

    $display("weight_store_tb: a bank in use holds its commits off");
    bank_in_use = 2'b10;
    write_word(6'd7, 0, wait_cycles);
    if (wait_cycles != 2) begin
      errors++;
      $display("BENCH FAIL bank 0 commit took %0d cycles while bank 1 was in use", wait_cycles);
    end
    fork
      begin
        repeat (40) @(negedge clk);
        if (!commit_pending) begin
          errors++;
          $display("BENCH FAIL commit_pending low while a word waits");
        end
        bank_in_use = 2'b00;
      end
      begin
        write_word(6'd40, 0, wait_cycles);
        if (wait_cycles < 40) begin
          errors++;
          $display("BENCH FAIL bank 1 commit after %0d cycles while bank 1 was in use", wait_cycles);
        end
      end
    join
    expect_acks("bank hold-off", 67);

    $display("weight_store_tb: BIST and test mode hold a commit off");
    bist_en = 1'b1;
    fork
      begin
        repeat (30) @(negedge clk);
        bist_en = 1'b0;
        test_mode = 1'b1;
        repeat (30) @(negedge clk);
        test_mode = 1'b0;
      end
      begin
        write_word(6'd12, 0, wait_cycles);
        if (wait_cycles < 60) begin
          errors++;
          $display("BENCH FAIL commit after %0d cycles during BIST or test mode", wait_cycles);
        end
      end
    join
    expect_acks("BIST hold-off", 68);

    $display("weight_store_tb: a request held long after its acknowledge commits once");
    write_word(6'd33, 25, wait_cycles);
    repeat (5) @(negedge clk);
    expect_acks("held request", 69);
    if (commit_pending) begin
      errors++;
      $display("BENCH FAIL commit_pending still set after the request ended");
    end

    $display("weight_store_tb: back-to-back requests with one idle cycle");
    for (int step = 0; step < 20; step++) begin
      write_word(6'($urandom), 0, wait_cycles);
    end
    expect_acks("back-to-back", 89);

    $display("weight_store_tb: read every word");
    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      read_enable = 1'b1;
      read_address = 6'(address);
    end
    @(negedge clk);
    read_enable = 1'b0;
    repeat (4) @(negedge clk);

    $display("weight_store_tb: %0d acknowledges, %0d errors", acks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
