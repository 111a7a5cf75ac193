// Shrink network weight store
module weight_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // engine read port
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,

  // broadcast write port
  input  logic         wgt_req,
  input  logic [5:0]   wgt_addr,
  input  logic [255:0] wgt_data,
  output logic         wgt_ack,

  // bank held by a frame in flight, from its first slot to its last output row
  input  logic [1:0]   bank_in_use,
  output logic         commit_pending,

  // BIST port
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  logic         request_seen;
  logic         request_done;
  logic [5:0]   request_address;
  logic         request_bank_busy;
  logic         commit;
  logic         memory_ce;
  logic [5:0]   memory_address;
  logic [255:0] memory_rdata;

  // Register the request at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= wgt_req;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= wgt_addr;
  end

  // Commit once per request, while the word is held
  assign commit_pending = request_seen & ~request_done;
  assign request_bank_busy = bank_in_use[request_address[5]];
  assign commit = commit_pending & ~read_enable & ~request_bank_busy & ~bist_en & ~test_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_done <= 1'b0;
    end else if (commit) begin
      request_done <= 1'b1;
    end else if (!request_seen) begin
      request_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_ack <= 1'b0;
    end else begin
      wgt_ack <= commit;
    end
  end

  // Share the macro between engine reads and commits
  assign memory_ce = read_enable | commit;
  assign memory_address = read_enable ? read_address : request_address;

  // Write data comes straight from the port, because it is held from before the request is seen until after the acknowledge
  sram_64x256 u_memory (
    .clk(clk),
    .test_mode(test_mode),
    .ce(memory_ce),
    .we(commit),
    .addr(memory_address),
    .wdata(wgt_data),
    .rdata(memory_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata = memory_rdata;

  // Register the word at the macro
  always_ff @(posedge clk) begin
    read_data <= memory_rdata;
  end

endmodule
