// Top netlist testbench
module melodica_nr_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import melodica_pkg::*;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_NOISE = 8'h10;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h4D4E5231;
  localparam int CTRL_MBIST_START = 2;
  localparam int STATUS_MBIST_BUSY = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;
  localparam logic [1:0] OKAY = 2'b00;

  // run limits in clk cycles
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_START = 4;
  localparam int MBIST_LIMIT = 110000;
  localparam int POLL_CYCLES = 500;
  localparam int WATCHDOG_CYCLES = 130000;

  // clocks: aclk rises on every other clk rising edge
  logic clk = 1'b0;
  logic aclk = 1'b0;

  always #0.4715 clk = ~clk;

  always @(posedge clk) begin
    aclk = ~aclk;
  end

  // ports, every input driven to a known value
  logic                   rst_n = 1'b0;
  logic                   aresetn = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic [11:0]            s_axis_tdata = '0;
  logic                   s_axis_tvalid = 1'b0;
  wire                    s_axis_tready;
  logic                   s_axis_tuser = 1'b0;
  logic                   s_axis_tlast = 1'b0;
  wire  [11:0]            m_axis_tdata;
  wire                    m_axis_tvalid;
  logic                   m_axis_tready = 1'b1;
  wire                    m_axis_tuser;
  wire                    m_axis_tlast;
  logic [7:0]             s_axil_awaddr = '0;
  logic                   s_axil_awvalid = 1'b0;
  wire                    s_axil_awready;
  logic [31:0]            s_axil_wdata = '0;
  logic [3:0]             s_axil_wstrb = '0;
  logic                   s_axil_wvalid = 1'b0;
  wire                    s_axil_wready;
  wire  [1:0]             s_axil_bresp;
  wire                    s_axil_bvalid;
  logic                   s_axil_bready = 1'b0;
  logic [7:0]             s_axil_araddr = '0;
  logic                   s_axil_arvalid = 1'b0;
  wire                    s_axil_arready;
  wire  [31:0]            s_axil_rdata;
  wire  [1:0]             s_axil_rresp;
  wire                    s_axil_rvalid;
  logic                   s_axil_rready = 1'b0;

  melodica_nr u_top (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // run state
  string test_name;
  int    cycle = 0;
  int    errors = 0;
  logic  watching = 1'b0;
  int    watched_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("gate: FAIL, watchdog at cycle %0d", cycle);
      $fatal(1, "gate: watchdog");
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("gate: error at cycle %0d: %s", cycle, message);
  endtask

  // output ports and the cycles in which each had a bit that was not 0 or 1
  localparam int PORTS = 14;
  string port_names [PORTS] = '{"scan_out", "s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tuser",
                                "m_axis_tlast", "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid",
                                "s_axil_arready", "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid"};
  int    unknown_cycles [PORTS];
  logic [SCAN_CHAINS-1:0] unknown_chains = '0;
  int    payload_cycles = 0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      unknown_cycles[port] = 0;
    end
  end

  // Count a cycle in which a port has a bit that is not 0 or 1
  task automatic check_known(input int port, input logic [127:0] value, input int width);
    logic unknown;
    unknown = 1'b0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknown = 1'b1;
      end
    end
    if (unknown) begin
      errors++;
      unknown_cycles[port]++;
      if (unknown_cycles[port] == 1) begin
        $display("gate: error at cycle %0d: %s is first unknown", cycle, port_names[port]);
      end
    end
  endtask

  // Check every output in the middle of each clk cycle once reset has acted
  always @(negedge clk) begin
    if (watching) begin
      watched_cycles++;

      // Judge scan data only in a test session; outside one it is the last flop of each chain,
      // which may be a data flop without reset, and it is only listed below
      if (test_mode === 1'b1) begin
        check_known(0, scan_out, SCAN_CHAINS);
      end
      check_known(1, s_axis_tready, 1);
      check_known(3, m_axis_tvalid, 1);

      // Judge the stream payload only with TVALID, the one time AXI4-Stream defines it
      if (m_axis_tvalid === 1'b1) begin
        payload_cycles++;
        check_known(2, m_axis_tdata, 12);
        check_known(4, m_axis_tuser, 1);
        check_known(5, m_axis_tlast, 1);
      end

      // Check the register port, whose responses are defined from aresetn on
      check_known(6, s_axil_awready, 1);
      check_known(7, s_axil_wready, 1);
      check_known(8, s_axil_bresp, 2);
      check_known(9, s_axil_bvalid, 1);
      check_known(10, s_axil_arready, 1);
      check_known(11, s_axil_rdata, 32);
      check_known(12, s_axil_rresp, 2);
      check_known(13, s_axil_rvalid, 1);

      // Note which chains give an unknown scan_out in the latest cycle
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        unknown_chains[chain] = scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1;
      end
    end
  end

  // List the ports that were ever unknown
  task automatic report_unknown();
    for (int port = 0; port < PORTS; port++) begin
      if (unknown_cycles[port] > 0) begin
        $display("gate: %s unknown in %0d of %0d cycles", port_names[port], unknown_cycles[port], watched_cycles);
      end
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (unknown_chains[chain]) begin
        $display("gate: scan_out[%0d] unknown at the end", chain);
      end
    end
  endtask

  // Wait for the drive point of the next aclk cycle
  task automatic axil_point();
    @(negedge clk);
    while (!aclk) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Write a register and return its response
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    logic address_done;
    logic data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    axil_point();
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      address_done = address_done || s_axil_awready === 1'b1;
      data_done = data_done || s_axil_wready === 1'b1;
      axil_point();
      if (address_done) begin
        s_axil_awvalid <= 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid <= 1'b0;
      end
    end
    @(posedge aclk);
    while (s_axil_bvalid !== 1'b1) begin
      @(posedge aclk);
    end
    response = s_axil_bresp;
    axil_point();
    s_axil_bready <= 1'b0;
  endtask

  // Read a register and return its data and response
  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_point();
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    @(posedge aclk);
    while (s_axil_rvalid !== 1'b1) begin
      if (s_axil_arready === 1'b1) begin
        s_axil_arvalid <= 1'b0;
      end
      @(posedge aclk);
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    axil_point();
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
  endtask

  // Read and compare under a mask
  task automatic reg_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string what);
    logic [31:0] data;
    logic [1:0]  response;
    reg_read(address, data, response);
    $display("gate: %s reads 0x%08h", what, data);
    if (response !== OKAY) begin
      fail($sformatf("%s answered %b", what, response));
    end
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", what, data, expected, mask));
    end
  endtask

  // Hold both resets, watching the outputs from two aclk edges in if asked, then release them
  task automatic reset_all(input logic watch);
    rst_n <= 1'b0;
    aresetn <= 1'b0;
    wait_clocks(WATCH_START);
    watching <= watch;
    wait_clocks(RESET_CYCLES - WATCH_START);
    axil_point();
    rst_n <= 1'b1;
    aresetn <= 1'b1;
    @(negedge clk);
    $display("gate: reset released at cycle %0d", cycle);
  endtask

  // run: registers in the first cycles after reset, with every output known
  task automatic run_unknown();
    logic [1:0] response;
    int         cycles;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200;
    end
    reset_all(1'b1);
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_write(REG_NOISE, 32'h0000_0055, response);
    if (response !== OKAY) begin
      fail($sformatf("write of NOISE answered %b", response));
    end
    reg_check(REG_NOISE, 32'hFFFF_FFFF, 32'h0000_0055, "NOISE");
    reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0002, "STATUS");
    while (watched_cycles < cycles) begin
      @(negedge clk);
    end
    $display("gate: outputs checked in %0d clk cycles from the fifth cycle of reset, the stream payload in %0d",
             watched_cycles, payload_cycles);
  endtask

  // run: memory BIST through the registers
  task automatic run_mbist();
    logic [31:0] status;
    logic [1:0]  response;
    logic [31:0] expected_fail;
    int          start_cycle;
    if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
      expected_fail = '0;
    end
    reset_all(1'b0);
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_check(REG_STATUS, 1 << STATUS_MBIST_DONE, 0, "STATUS before the BIST");

    // Start the BIST and poll STATUS until it is done
    reg_write(REG_CTRL, 1 << CTRL_MBIST_START, response);
    start_cycle = cycle;
    $display("gate: MBIST_START written at cycle %0d", cycle);
    if (response !== OKAY) begin
      fail($sformatf("write of MBIST_START answered %b", response));
    end
    reg_read(REG_STATUS, status, response);
    while (status[STATUS_MBIST_DONE] !== 1'b1 && cycle - start_cycle < MBIST_LIMIT) begin
      wait_clocks(POLL_CYCLES);
      reg_read(REG_STATUS, status, response);
      $display("gate: cycle %0d, STATUS 0x%08h", cycle, status);
    end
    $display("gate: BIST done %0d clk cycles after the start", cycle - start_cycle);
    if (status[STATUS_MBIST_DONE] !== 1'b1) begin
      fail($sformatf("MBIST_DONE not set within %0d cycles", MBIST_LIMIT));
    end
    if (status[STATUS_MBIST_BUSY] !== 1'b0) begin
      fail("MBIST_BUSY still set at the end");
    end
    if (status[STATUS_MBIST_FAIL] !== (expected_fail != 0)) begin
      fail($sformatf("STATUS.MBIST_FAIL is %b, expected %b", status[STATUS_MBIST_FAIL], expected_fail != 0));
    end
    reg_check(REG_MBIST_FAIL, 32'hFFFF_FFFF, expected_fail, "MBIST_FAIL");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $fatal(1, "gate: +test=mbist or +test=unknown is required");
    end
    $display("gate: run %s", test_name);
    if (test_name == "mbist") begin
      run_mbist();
    end else if (test_name == "unknown") begin
      run_unknown();
    end else begin
      $fatal(1, "gate: no run named %s", test_name);
    end
    report_unknown();
    if (errors > 0) begin
      $display("gate: FAIL, %0d errors", errors);
      $fatal(1, "gate: FAIL");
    end
    $display("gate: PASS");
    $finish;
  end

endmodule
