// Melodica-NR top-level testbench
`timescale 1ns/1ps

module melodica_tb;

  import melodica_pkg::*;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_FRAME_SIZE = 8'h0C;
  localparam logic [7:0] REG_NOISE = 8'h10;
  localparam logic [7:0] REG_ERROR = 8'h14;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h18;
  localparam logic [7:0] REG_WEIGHT_ADDR = 8'h20;
  localparam logic [7:0] REG_WEIGHT_DATA = 8'h40;
  localparam logic [31:0] ID_VALUE = 32'h4D4E5231;

  // control bits
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_APPLY = 1;
  localparam int CTRL_MBIST_START = 2;

  // status bits
  localparam int STATUS_FRAME_BUSY = 0;
  localparam int STATUS_HOLD = 1;
  localparam int STATUS_MBIST_BUSY = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;
  localparam int STATUS_APPLY_PENDING = 5;
  localparam int STATUS_ACTIVE_BANK = 6;
  localparam int STATUS_BANK0_VALID = 7;
  localparam int STATUS_WEIGHT_PENDING = 9;

  // error bits
  localparam int ERROR_TLAST_EARLY = 0;
  localparam int ERROR_TLAST_LATE = 1;
  localparam int ERROR_TUSER_MID = 2;
  localparam int ERROR_FRAME_SIZE = 3;
  localparam int ERROR_OUTSIDE = 4;

  // responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // bench capacity
  localparam int MAX_BEATS = 262144;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_PACKETS = 2048;
  localparam int MAX_ROWS = 1024;
  localparam int MAX_SETS = 8;
  localparam int SET_LINES = 192;
  localparam int ROW_PERIOD = 4000;
  localparam int STALL_LIMIT = 150000;
  localparam int LATENCY_ROWS = 20;
  localparam int DRAIN_LIMIT = 100000;
  localparam int RESET_SPAN_LOW = 10;
  localparam int RESPONSE_LIMIT = 2000;

  // ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  logic [11:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire [11:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  melodica_nr dut (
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

  // run settings
  string test_name;
  string case_dir;
  int row_period = ROW_PERIOD;
  int frame_gap = 0;
  logic identity_check = 1'b0;
  logic random_backpressure = 1'b0;
  logic workload_checks = 1'b0;
  logic monitor_enable = 1'b1;
  int expected_error = 0;

  // clock periods
  real period_ns;
  real half_high;
  real half_low;
  int period_ps;
  logic clock_stretch = 1'b0;

  // result state
  int errors = 0;
  string first_failure = "";
  int cycle = 0;
  int last_progress = 0;
  int cycle_limit = 2000000;

  // case contents
  logic [15:0] input_mem [0:MAX_BEATS-1];
  logic [15:0] output_mem [0:MAX_BEATS-1];
  logic [31:0] weight_mem [0:MAX_SETS*SET_LINES-1];
  int input_beats = 0;
  int output_beats = 0;
  int frames = 0;
  int frame_width [0:MAX_FRAMES-1];
  int frame_height [0:MAX_FRAMES-1];
  int frame_noise [0:MAX_FRAMES-1];
  int frame_set [0:MAX_FRAMES-1];
  int frame_check [0:MAX_FRAMES-1];
  logic frame_refused [0:MAX_FRAMES-1];
  int frame_first_beat [0:MAX_FRAMES-1];
  int frame_first_packet [0:MAX_FRAMES-1];
  int frame_last_packet [0:MAX_FRAMES-1];
  int frame_row_base [0:MAX_FRAMES-1];
  int frame_output_end [0:MAX_FRAMES-1];
  logic frame_latency_checked [0:MAX_FRAMES-1];
  int packets = 0;
  int packet_first [0:MAX_PACKETS-1];
  int packet_last [0:MAX_PACKETS-1];
  int packet_frame [0:MAX_PACKETS-1];
  int packet_row [0:MAX_PACKETS-1];
  int total_rows = 0;

  // input progress
  logic s_fire = 1'b0;
  int allow_packets = 0;
  int drive_packet = 0;
  int drive_beat = 0;
  logic in_packet = 1'b0;
  int next_offer_cycle = 0;
  int in_beats = 0;
  int packet_start_cycle = 0;
  int frame_rows_accepted [0:MAX_FRAMES-1];
  int frame_start_cycle [0:MAX_FRAMES-1];
  int frame_wait_cycles [0:MAX_FRAMES-1];
  int in_row_cycle [0:MAX_ROWS-1];
  int in_row_ready_low [0:MAX_ROWS-1];
  int in_row_end_cycle = 0;
  int pause_check_first = 0;
  real input_rate_min = 1.0e9;

  // output progress
  logic m_fire = 1'b0;
  int out_frame = -1;
  int out_frame_base = 0;
  int out_frames_since_reset = 0;
  int out_row = 0;
  int out_column = 0;
  int out_in_frame = 0;
  int out_pointer = 0;
  int out_beats = 0;
  int out_row_start_cycle = 0;
  int mismatches = 0;
  logic out_hold_pending = 1'b0;
  logic [13:0] out_hold_beat = '0;
  real output_rate_min = 1.0e9;
  int latency_max = 0;

  // reset state
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int aresetn_low_edges = 0;
  int aresetn_high_edges = 0;

  // Count reset edges before the ports must be quiet: one, and one more at power-up, where the first
  // edge can still shift scan data in because the scan enables' retiming registers start undefined
  function automatic bit clk_reset_settled();
    return rst_low_edges >= ((cycle < 2) ? 2 : 1);
  endfunction

  function automatic bit aclk_reset_settled();
    return aresetn_low_edges >= ((cycle < 3) ? 2 : 1);
  endfunction

  // register interface state
  int writes_accepted = 0;
  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int reads_accepted = 0;
  int read_responses = 0;
  logic b_hold_pending = 1'b0;
  logic [1:0] b_hold_response = '0;
  logic r_hold_pending = 1'b0;
  logic [33:0] r_hold_value = '0;
  logic idle_response_known = 1'b0;
  logic [1:0] idle_b_response = '0;
  logic [33:0] idle_r_value = '0;
  logic write_taken_with_response = 1'b0;
  logic [3:0] write_strobe = 4'hF;
  logic [1:0] taken_response = '0;

  // weight bank model
  int active_bank = 0;
  int bank_set [0:1];
  logic bank_valid [0:1];
  logic bank_known [0:1];
  logic apply_pending = 1'b0;
  logic [31:0] programmed_size = '0;
  logic size_known = 1'b0;
  int programmed_noise = 0;
  logic noise_known = 1'b0;
  logic check_weight_pending = 1'b0;
  int apply_cycle = 0;

  // backpressure state
  logic long_stall = 1'b0;
  int stall_beats = 0;
  logic stall_input_left = 1'b0;

  // output stall at fixed clk edges, and the edges with m_axis_tready low
  int stall_first_edge = -1;
  int stall_last_edge = -1;
  int ready_low_cycles = 0;

  // Record a failed check
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors == 1) begin
      first_failure = message;
    end
    if (errors <= 30) begin
      $display("CHECK FAILED at cycle %0d: %s", cycle, message);
    end
  endtask

  // Print the verdict and stop
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed, first: %s", errors, first_failure);
    end
    $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    half_high = (period_ps / 2) / 1000.0;
    half_low = (period_ps - period_ps / 2) / 1000.0;

    // Toggle aclk at every clk rising edge so both rise together
    forever begin
      #(half_low);
      if (clock_stretch) begin
        #(2.4);
        clock_stretch = 1'b0;
      end
      clk = 1'b1;
      aclk = ~aclk;
      #(half_high);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no stream beat or register response for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Drive random scan data at every falling clk edge outside test mode: the functional constraints
  // bound the scan inputs' setup only loosely, which holds only if no scan input reaches a register
  // there, and then every functional run still matches the model
  always @(negedge clk) begin
    if (!test_mode) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] <= 1'($urandom);
      end
    end
  end

  // reset edge counts
  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges <= rst_low_edges + 1;
      rst_high_edges <= 0;
    end else begin
      rst_high_edges <= rst_high_edges + 1;
      rst_low_edges <= 0;
    end
  end

  always @(posedge aclk) begin
    if (!aresetn) begin
      aresetn_low_edges <= aresetn_low_edges + 1;
      aresetn_high_edges <= 0;
    end else begin
      aresetn_high_edges <= aresetn_high_edges + 1;
      aresetn_low_edges <= 0;
    end
  end

  // Check every bit of an output for X or Z
  task automatic check_known(input string name, input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        fail($sformatf("%s[%0d] is unknown after reset", name, bit_index));
      end
    end
  endtask

  // unknown outputs, clk side
  always @(posedge clk) begin
    if (monitor_enable && rst_n && rst_high_edges >= 1) begin
      check_known("s_axis_tready", 64'(s_axis_tready), 1);
      check_known("m_axis_tdata", 64'(m_axis_tdata), 12);
      check_known("m_axis_tvalid", 64'(m_axis_tvalid), 1);
      check_known("m_axis_tuser", 64'(m_axis_tuser), 1);
      check_known("m_axis_tlast", 64'(m_axis_tlast), 1);
      check_known("scan_out", 64'(scan_out), SCAN_CHAINS);
    end
  end

  // unknown outputs, aclk side
  always @(posedge aclk) begin
    if (monitor_enable && aresetn && aresetn_high_edges >= 1) begin
      check_known("s_axil_awready", 64'(s_axil_awready), 1);
      check_known("s_axil_wready", 64'(s_axil_wready), 1);
      check_known("s_axil_bresp", 64'(s_axil_bresp), 2);
      check_known("s_axil_bvalid", 64'(s_axil_bvalid), 1);
      check_known("s_axil_arready", 64'(s_axil_arready), 1);
      check_known("s_axil_rdata", 64'(s_axil_rdata), 32);
      check_known("s_axil_rresp", 64'(s_axil_rresp), 2);
      check_known("s_axil_rvalid", 64'(s_axil_rvalid), 1);
    end
  end

  // session outputs on their phases
  int session_edges = 0;
  logic [56:0] session_outputs = '0;
  logic [SCAN_CHAINS-1:0] session_scan_out = '0;

  // capture under rst_n in the session
  logic session_checks = 1'b0;
  int capture_reset_edge = 0;
  int capture_reset_samples = 0;

  // Give the phase that clocks a scan chain
  function automatic int chain_phase(input int chain);
    if (chain >= 4 * PART_SCAN_CHAINS) begin
      return 0;
    end
    return chain / PART_SCAN_CHAINS;
  endfunction

  always @(posedge clk) begin
    logic [56:0] outputs;
    outputs = {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata,
               s_axil_rresp, s_axil_rvalid, s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tuser,
               m_axis_tlast};
    if (test_mode) begin
      session_edges = session_edges + 1;

      // Expect a change only after a phase0 edge, numbered 4j + 1 in the session
      if (session_edges > 1 && outputs !== session_outputs && (session_edges - 1) % 4 != 1) begin
        fail($sformatf("an output other than scan_out changed after session edge %0d, which is not a phase0 edge",
                       session_edges - 1));
      end
      session_outputs = outputs;

      // Expect each scan_out bit to change only after an edge of its chain's phase, numbered 4j + P + 1
      if (session_edges > 1) begin
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
          if (scan_out[chain] !== session_scan_out[chain] && (session_edges - 2) % 4 != chain_phase(chain)) begin
            fail($sformatf("scan_out[%0d] changed after session edge %0d, which is not an edge of phase%0d",
                           chain, session_edges - 1, chain_phase(chain)));
          end
        end
      end
      session_scan_out = scan_out;

      // Note the phase0 edge that samples rst_n low in a capture
      if (session_checks && capture_reset_edge == 0 && !rst_n && session_edges % 4 == 1) begin
        capture_reset_edge = session_edges;
        $display("progress: session edge %0d, a phase0 edge, samples rst_n low", session_edges);
      end

      // Expect both stream handshakes low from that edge up to the next phase0 edge.
      // Shift edges load the chains with pattern data, so in the rest of the session
      // the port outputs carry no promised value on a scan-inserted netlist.
      if (session_checks && capture_reset_edge != 0 && session_edges > capture_reset_edge
          && session_edges <= capture_reset_edge + 4) begin
        capture_reset_samples = capture_reset_samples + 1;
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
          fail($sformatf("s_axis_tready %0d and m_axis_tvalid %0d after session edge %0d, although phase0 edge %0d captured rst_n low",
                         s_axis_tready, m_axis_tvalid, session_edges - 1, capture_reset_edge));
        end
      end
    end else begin
      session_edges = 0;
    end
  end

  // input beats accepted
  always @(posedge clk) begin
    int frame_index;
    int global_row;
    s_fire = s_axis_tvalid && s_axis_tready;
    if (s_fire && monitor_enable) begin
      if (!rst_n && clk_reset_settled()) begin
        fail("s_axis accepted a beat during rst_n");
      end
      last_progress = cycle;
      in_beats = in_beats + 1;
      frame_index = packet_frame[drive_packet];

      // Note the start of a packet
      if (drive_beat == packet_first[drive_packet]) begin
        packet_start_cycle = cycle;
        if (packet_row[drive_packet] >= 0) begin
          global_row = frame_row_base[frame_index] + packet_row[drive_packet];
          in_row_cycle[global_row] = cycle;
          in_row_ready_low[global_row] = ready_low_cycles;
          if (packet_row[drive_packet] == 0) begin
            frame_start_cycle[frame_index] = cycle;
          end
          $display("progress: input frame %0d row %0d at cycle %0d", frame_index, packet_row[drive_packet], cycle);
          if (workload_checks && global_row > 0) begin
            if (in_row_cycle[global_row] - in_row_cycle[global_row - 1] != ROW_PERIOD) begin
              fail($sformatf("input row %0d started %0d cycles after the previous row, expected %0d",
                             global_row, in_row_cycle[global_row] - in_row_cycle[global_row - 1], ROW_PERIOD));
            end
          end
        end
      end

      // Note the end of a row
      if (drive_beat == packet_last[drive_packet] && packet_row[drive_packet] >= 0) begin
        frame_rows_accepted[frame_index] = frame_rows_accepted[frame_index] + 1;
        in_row_end_cycle = cycle;
        if (real'(packet_last[drive_packet] - packet_first[drive_packet] + 1) / real'(cycle - packet_start_cycle + 1)
            < input_rate_min) begin
          input_rate_min = real'(packet_last[drive_packet] - packet_first[drive_packet] + 1)
                         / real'(cycle - packet_start_cycle + 1);
        end
      end

      // Count beats taken while the output is held
      if (long_stall) begin
        stall_beats = stall_beats + 1;
      end
    end

    // Count cycles in which a pixel inside a frame waits
    if (s_axis_tvalid && !s_axis_tready && rst_n && rst_high_edges > 16 && monitor_enable
        && packet_row[drive_packet] >= 0 && drive_beat != frame_first_beat[packet_frame[drive_packet]]) begin
      frame_wait_cycles[packet_frame[drive_packet]] = frame_wait_cycles[packet_frame[drive_packet]] + 1;
    end
  end

  // input driver
  always @(negedge clk) begin
    logic frame_first;

    // Step to the next beat once taken, pacing rows from their first taken beat
    if (s_fire && in_packet) begin
      if (drive_beat == packet_first[drive_packet]) begin
        next_offer_cycle = cycle - 1 + row_period;
      end
      if (drive_beat == packet_last[drive_packet]) begin
        in_packet = 1'b0;
        drive_packet = drive_packet + 1;
        drive_beat = (drive_packet < packets) ? packet_first[drive_packet] : input_beats;
      end else begin
        drive_beat = drive_beat + 1;
      end
    end

    // Offer the next packet when it is allowed and due, and the rows of a refused frame at once
    if (!in_packet && drive_packet < allow_packets && drive_packet < packets) begin
      frame_first = drive_packet > 0 && drive_packet == frame_first_packet[packet_frame[drive_packet]];
      if (cycle >= next_offer_cycle + (frame_first ? frame_gap : 0)
          || (packet_row[drive_packet] > 0 && frame_refused[packet_frame[drive_packet]])) begin
        in_packet = 1'b1;
      end
    end

    s_axis_tvalid <= in_packet;
    if (in_packet) begin
      s_axis_tdata <= input_mem[drive_beat][11:0];
      s_axis_tlast <= input_mem[drive_beat][12];
      s_axis_tuser <= input_mem[drive_beat][13];
    end
  end

  // output sink readiness
  always @(negedge clk) begin
    if (long_stall || test_mode || (cycle >= stall_first_edge && cycle <= stall_last_edge)) begin
      m_axis_tready <= 1'b0;
    end else if (random_backpressure) begin
      m_axis_tready <= ($urandom % 100) >= 35;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // Compare one output beat with its expectations
  task automatic take_output_beat();
    logic [13:0] beat;
    int global_row;
    int ready_cycles;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    last_progress = cycle;
    out_beats = out_beats + 1;

    // Start a frame on TUSER
    if (m_axis_tuser) begin
      out_frame = out_frame_base + out_frames_since_reset;
      out_frames_since_reset = out_frames_since_reset + 1;

      // Skip refused frames, which send nothing
      while (out_frame < frames && frame_refused[out_frame]) begin
        out_frame_base = out_frame_base + 1;
        out_frame = out_frame + 1;
      end
      out_row = 0;
      out_column = 0;
      out_in_frame = 0;
      if (out_frame >= frames) begin
        fail($sformatf("output frame %0d appeared, but only %0d frames were sent", out_frame, frames));
      end
    end else if (out_frame < 0) begin
      fail("output beat without a frame start (TUSER)");
    end
    if (out_frame < 0 || out_frame >= frames) begin
      return;
    end

    // Measure the row start
    if (out_column == 0) begin
      out_row_start_cycle = cycle;
      global_row = frame_row_base[out_frame] + out_row;
      if (out_row < frame_height[out_frame] && cycle - in_row_cycle[global_row] > latency_max) begin
        latency_max = cycle - in_row_cycle[global_row];
      end

      // Bound the latency over the cycles with m_axis_tready high
      if (frame_latency_checked[out_frame] && out_row < frame_height[out_frame]) begin
        ready_cycles = cycle - in_row_cycle[global_row] - (ready_low_cycles - in_row_ready_low[global_row]);
        if (ready_cycles > LATENCY_ROWS * ROW_PERIOD) begin
          fail($sformatf("output frame %0d row %0d began %0d cycles with m_axis_tready high after its input row, the limit is %0d",
                         out_frame, out_row, ready_cycles, LATENCY_ROWS * ROW_PERIOD));
        end
      end
    end

    // Compare with the expected stream
    if (frame_check[out_frame] != 0) begin
      if (out_pointer >= output_beats) begin
        fail($sformatf("extra output beat in frame %0d row %0d column %0d", out_frame, out_row, out_column));
      end else if (beat !== output_mem[out_pointer][13:0]) begin
        mismatches = mismatches + 1;
        fail($sformatf("output frame %0d row %0d column %0d: got tuser %0d tlast %0d data %0d, expected tuser %0d tlast %0d data %0d",
                       out_frame, out_row, out_column, beat[13], beat[12], beat[11:0],
                       output_mem[out_pointer][13], output_mem[out_pointer][12], output_mem[out_pointer][11:0]));
      end
      out_pointer = out_pointer + 1;
      if (out_pointer == frame_output_end[out_frame]) begin
        $display("progress: output frame %0d complete at cycle %0d", out_frame, cycle);
      end
    end

    // Compare with the input under identity weights
    if (identity_check && beat !== input_mem[frame_first_beat[out_frame] + out_in_frame][13:0]) begin
      fail($sformatf("identity: output frame %0d row %0d column %0d differs from the input",
                     out_frame, out_row, out_column));
    end
    out_in_frame = out_in_frame + 1;
    out_column = out_column + 1;

    // Close the row on TLAST
    if (m_axis_tlast) begin
      if (real'(out_column) / real'(cycle - out_row_start_cycle + 1) < output_rate_min) begin
        output_rate_min = real'(out_column) / real'(cycle - out_row_start_cycle + 1);
      end
      $display("progress: output frame %0d row %0d at cycle %0d", out_frame, out_row, cycle);
      out_row = out_row + 1;
      out_column = 0;
    end
  endtask

  // output monitor
  always @(posedge clk) begin
    m_fire = m_axis_tvalid && m_axis_tready;
    if (!monitor_enable) begin
      out_hold_pending = 1'b0;
      out_column = 0;
    end else if (!rst_n) begin
      out_frame = -1;
      out_frames_since_reset = 0;
      out_column = 0;
      out_hold_pending = 1'b0;
      if (clk_reset_settled() && m_axis_tvalid) begin
        fail("m_axis_tvalid high during rst_n");
      end
      if (clk_reset_settled() && s_axis_tready) begin
        fail("s_axis_tready high during rst_n");
      end
    end else begin
      if (!m_axis_tready) begin
        ready_low_cycles = ready_low_cycles + 1;
      end

      // Hold beats stable while the sink is not ready
      if (out_hold_pending) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid dropped before the beat was taken");
        end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== out_hold_beat) begin
          fail("m_axis tdata, tuser or tlast changed while tvalid was high and tready low");
        end
      end
      if (out_column > 0 && !m_axis_tvalid) begin
        fail($sformatf("output row %0d of frame %0d paused at column %0d with m_axis_tready high",
                       out_row, out_frame, out_column));
      end
      if (m_fire) begin
        take_output_beat();
      end
      out_hold_pending = m_axis_tvalid && !m_axis_tready;
      out_hold_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end
  end

  // register interface protocol
  always @(posedge aclk) begin
    if (!monitor_enable || !aresetn) begin
      write_addresses = 0;
      write_data = 0;
      write_responses = 0;
      reads_accepted = 0;
      read_responses = 0;
      b_hold_pending = 1'b0;
      r_hold_pending = 1'b0;
      if (!monitor_enable) begin
        idle_response_known = 1'b0;
      end
      if (monitor_enable && aclk_reset_settled()) begin
        idle_response_known = 1'b1;
        idle_b_response = OKAY;
        idle_r_value = '0;
        if (s_axil_awready || s_axil_wready || s_axil_arready) begin
          fail("register interface ready during aresetn");
        end
        if (s_axil_bvalid || s_axil_rvalid) begin
          fail("register interface response during aresetn");
        end
      end
    end else begin

      // Hold responses stable until taken
      if (b_hold_pending && (!s_axil_bvalid || s_axil_bresp !== b_hold_response)) begin
        fail("write response changed or dropped before bready");
      end
      if (r_hold_pending && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_hold_value)) begin
        fail("read response changed or dropped before rready");
      end

      // Hold the response outputs from the last response, or from aresetn, while valid is low
      if (idle_response_known && !s_axil_bvalid && s_axil_bresp !== idle_b_response) begin
        fail($sformatf("s_axil_bresp is %0d while s_axil_bvalid is low, expected %0d from the last response",
                       s_axil_bresp, idle_b_response));
      end
      if (idle_response_known && !s_axil_rvalid && {s_axil_rresp, s_axil_rdata} !== idle_r_value) begin
        fail("s_axil_rresp or s_axil_rdata changed while s_axil_rvalid was low");
      end
      if (s_axil_bvalid) begin
        idle_b_response = s_axil_bresp;
      end
      if (s_axil_rvalid) begin
        idle_r_value = {s_axil_rresp, s_axil_rdata};
      end

      // Allow only answers to accepted requests
      if (s_axil_bvalid && write_responses >= write_addresses) begin
        fail("write response without an accepted write address");
      end
      if (s_axil_bvalid && write_responses >= write_data) begin
        fail("write response without accepted write data");
      end
      if (s_axil_rvalid && read_responses >= reads_accepted) begin
        fail("read response without an accepted read address");
      end
      if (s_axil_bvalid && s_axil_bresp !== OKAY && s_axil_bresp !== SLVERR) begin
        fail($sformatf("write response code %0d is neither OKAY nor SLVERR", s_axil_bresp));
      end
      if (s_axil_rvalid && s_axil_rresp !== OKAY && s_axil_rresp !== SLVERR) begin
        fail($sformatf("read response code %0d is neither OKAY nor SLVERR", s_axil_rresp));
      end

      // Take address and data of a write together
      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready)) begin
        fail("AWREADY and WREADY did not take a write in the same cycle");
      end
      if (s_axil_rvalid && s_axil_rresp === SLVERR && s_axil_rdata !== 32'h0) begin
        fail("read answered with SLVERR returns nonzero data");
      end

      // Count handshakes
      if (s_axil_awvalid && s_axil_awready) begin
        write_addresses = write_addresses + 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_data = write_data + 1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_responses = write_responses + 1;
        last_progress = cycle;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        reads_accepted = reads_accepted + 1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_responses = read_responses + 1;
        last_progress = cycle;
      end
      b_hold_pending = s_axil_bvalid && !s_axil_bready;
      b_hold_response = s_axil_bresp;
      r_hold_pending = s_axil_rvalid && !s_axil_rready;
      r_hold_value = {s_axil_rresp, s_axil_rdata};
    end
  end

  // Wait for the drive point of the next aclk cycle
  task automatic axil_point();
    @(negedge clk);
    while (!aclk) begin
      @(negedge clk);
    end
  endtask

  // Present a write without waiting
  task automatic axil_write_drive(input logic [7:0] address, input logic [31:0] data);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= write_strobe;
    s_axil_wvalid <= 1'b1;
  endtask

  // Wait until address and data are taken
  task automatic axil_write_accept();
    logic address_done;
    logic data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    write_taken_with_response = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_taken_with_response = 1'b1;
        taken_response = s_axil_bresp;
      end
      axil_point();
      if (address_done) begin
        s_axil_awvalid <= 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid <= 1'b0;
      end
    end
  endtask

  // Wait for the write response
  task automatic axil_write_response(output logic [1:0] response);
    if (write_taken_with_response) begin
      response = taken_response;
    end else begin
      s_axil_bready <= 1'b1;
      @(posedge aclk);
      while (!(s_axil_bvalid && s_axil_bready)) begin
        @(posedge aclk);
      end
      response = s_axil_bresp;
      axil_point();
    end
    s_axil_bready <= 1'b0;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    axil_point();
    axil_write_drive(address, data);
    axil_write_accept();
    axil_write_response(response);
  endtask

  // Present a read without waiting
  task automatic axil_read_drive(input logic [7:0] address);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
  endtask

  // Wait for the read to be taken and answered
  task automatic axil_read_finish(output logic [31:0] data, output logic [1:0] response);
    logic address_done;
    logic answered;
    address_done = 1'b0;
    answered = 1'b0;
    while (!answered) begin
      @(posedge aclk);
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1'b1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        answered = 1'b1;
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      axil_point();
      if (address_done) begin
        s_axil_arvalid <= 1'b0;
      end
    end
    s_axil_rready <= 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_point();
    axil_read_drive(address);
    axil_read_finish(data, response);
  endtask

  // Write and expect a response code
  task automatic reg_write_expect(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== expected) begin
      fail($sformatf("write of 0x%08h to 0x%02h answered %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    reg_write_expect(address, data, OKAY);
  endtask

  // Read and expect a response code
  task automatic reg_read_expect(input logic [7:0] address, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== expected) begin
      fail($sformatf("read of 0x%02h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_read_expect(address, OKAY, data);
  endtask

  // Read and compare a value
  task automatic reg_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
    end
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Wait until a frame has delivered some rows
  task automatic wait_rows(input int frame_index, input int rows);
    while (frame_rows_accepted[frame_index] < rows) begin
      @(negedge clk);
    end
  endtask

  // Read the case files
  task automatic read_case();
    int file;
    int width;
    int height;
    int noise;
    int set;
    int check;
    int sets;
    int open;
    int rows;
    int frame_index;
    logic packet_started;
    string word;
    string line;
    int value0;
    int value1;
    int value2;
    int checked;
    int previous;

    // Read the frame list
    file = $fopen({case_dir, "/frames.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/frames.txt", case_dir));
      finish_run();
    end
    sets = 0;
    while ($fscanf(file, "%d %d %d %d %d\n", width, height, noise, set, check) == 5 && frames < MAX_FRAMES) begin
      frame_width[frames] = width;
      frame_height[frames] = height;
      frame_noise[frames] = noise;
      frame_set[frames] = set;
      frame_check[frames] = check;
      frame_row_base[frames] = total_rows;
      frame_rows_accepted[frames] = 0;
      frame_wait_cycles[frames] = 0;
      frame_refused[frames] = 1'b0;
      frame_latency_checked[frames] = 1'b0;
      total_rows = total_rows + height;
      if (set + 1 > sets) begin
        sets = set + 1;
      end
      frames = frames + 1;
    end
    $fclose(file);
    if (frames == 0 || sets > MAX_SETS || total_rows > MAX_ROWS) begin
      fail("frames.txt is empty or beyond the bench capacity");
      finish_run();
    end

    // Read beats and weights, marking unused entries
    for (int index = 0; index < MAX_BEATS; index++) begin
      input_mem[index] = 16'hFFFF;
      output_mem[index] = 16'hFFFF;
    end
    $readmemh({case_dir, "/input.hex"}, input_mem);
    $readmemh({case_dir, "/output.hex"}, output_mem);
    $readmemh({case_dir, "/weights.hex"}, weight_mem, 0, sets * SET_LINES - 1);
    while (input_beats < MAX_BEATS && input_mem[input_beats] !== 16'hFFFF) begin
      input_beats = input_beats + 1;
    end
    while (output_beats < MAX_BEATS && output_mem[output_beats] !== 16'hFFFF) begin
      output_beats = output_beats + 1;
    end

    // Cut the input into packets ending at TLAST or before a frame start
    open = 0;
    rows = 0;
    frame_index = -1;
    packet_started = 1'b0;
    for (int index = 0; index < input_beats; index++) begin
      if (!open && input_mem[index][13]) begin
        if (packet_started) begin
          packet_last[packets] = index - 1;
          packets = packets + 1;
          packet_started = 1'b0;
        end
        frame_index = frame_index + 1;
        if (frame_index >= frames) begin
          fail("input.hex holds more frames than frames.txt");
          finish_run();
        end
        open = 1;
        rows = 0;
        frame_first_beat[frame_index] = index;
        frame_first_packet[frame_index] = packets;
      end
      if (!packet_started) begin
        packet_first[packets] = index;
        packet_frame[packets] = open ? frame_index : frame_index + 1;
        packet_row[packets] = open ? rows : -1;
        packet_started = 1'b1;
      end
      if (input_mem[index][12] || index == input_beats - 1) begin
        packet_last[packets] = index;
        packets = packets + 1;
        packet_started = 1'b0;
        if (open && input_mem[index][12]) begin
          rows = rows + 1;
          if (rows == frame_height[frame_index]) begin
            open = 0;
            frame_last_packet[frame_index] = packets - 1;
          end
        end
      end
      if (packets >= MAX_PACKETS) begin
        fail("input.hex holds more packets than the bench can track");
        finish_run();
      end
    end
    if (frame_index != frames - 1 || open) begin
      fail($sformatf("input.hex holds %0d complete frames, frames.txt lists %0d", frame_index + 1 - open, frames));
      finish_run();
    end

    // Place each checked frame in the expected output
    checked = 0;
    previous = -1;
    for (int index = 0; index < output_beats; index++) begin
      if (output_mem[index][13]) begin
        while (checked < frames && frame_check[checked] == 0) begin
          checked = checked + 1;
        end
        if (checked >= frames) begin
          fail("output.hex holds more frames than frames.txt marks as checked");
          finish_run();
        end
        if (previous >= 0) begin
          frame_output_end[previous] = index;
        end
        previous = checked;
        checked = checked + 1;
      end
    end
    if (previous >= 0) begin
      frame_output_end[previous] = output_beats;
    end
    while (checked < frames && frame_check[checked] == 0) begin
      checked = checked + 1;
    end
    if (checked < frames) begin
      fail($sformatf("output.hex lacks checked frame %0d", checked));
      finish_run();
    end

    // Read the deliberate defects
    file = $fopen({case_dir, "/notes.txt"}, "r");
    if (file != 0) begin
      while ($fgets(line, file) != 0) begin
        word = "";
        void'($sscanf(line, "%s %d %d %d", word, value0, value1, value2));
        if (word == "" || word.substr(0, 0) == "#") begin
          continue;
        end
        if (word == "outside") begin
          expected_error = expected_error | (1 << ERROR_OUTSIDE);
        end else if (word == "refused" && value0 >= 0 && value0 < frames) begin
          expected_error = expected_error | (1 << ERROR_OUTSIDE);
          frame_refused[value0] = 1'b1;
        end else begin
          if (word == "tlast_early") begin
            expected_error = expected_error | (1 << ERROR_TLAST_EARLY);
          end else if (word == "tlast_late") begin
            expected_error = expected_error | (1 << ERROR_TLAST_LATE);
          end else if (word == "tuser_mid") begin
            expected_error = expected_error | (1 << ERROR_TUSER_MID);
          end else begin
            fail($sformatf("notes.txt names an unknown defect %s", word));
          end
        end
      end
      $fclose(file);
    end
    $display("case %s: %0d frames, %0d rows, %0d input beats in %0d packets, %0d output beats, %0d weight sets, error bits 0x%02h",
             case_dir, frames, total_rows, input_beats, packets, output_beats, sets, expected_error);
  endtask

  // Apply both resets together
  task automatic reset_all(input int length);
    axil_point();
    rst_n <= 1'b0;
    aresetn <= 1'b0;
    wait_clocks(length);
    axil_point();
    rst_n <= 1'b1;
    aresetn <= 1'b1;
  endtask

  // Learn the bank state from STATUS
  task automatic sync_banks(input logic expect_invalid);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (expect_invalid && status[STATUS_APPLY_PENDING]) begin
      fail("APPLY_PENDING set after reset or MBIST");
    end
    active_bank = status[STATUS_ACTIVE_BANK];
    apply_pending = status[STATUS_APPLY_PENDING];
    for (int bank = 0; bank < 2; bank++) begin
      if (expect_invalid && status[STATUS_BANK0_VALID + bank]) begin
        fail($sformatf("bank %0d valid after reset", bank));
      end
      if (!status[STATUS_BANK0_VALID + bank]) begin
        bank_set[bank] = -1;
      end
      bank_valid[bank] = status[STATUS_BANK0_VALID + bank];
      bank_known[bank] = 1'b1;
    end
  endtask

  // Compare STATUS with the bank model
  task automatic check_banks(input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[STATUS_ACTIVE_BANK] !== active_bank[0]) begin
      fail($sformatf("%s: ACTIVE_BANK is %0d, expected %0d", what, status[STATUS_ACTIVE_BANK], active_bank));
    end
    if (status[STATUS_APPLY_PENDING] !== apply_pending) begin
      fail($sformatf("%s: APPLY_PENDING is %0d, expected %0d", what, status[STATUS_APPLY_PENDING], apply_pending));
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_known[bank] && status[STATUS_BANK0_VALID + bank] !== bank_valid[bank]) begin
        fail($sformatf("%s: BANK%0d_VALID is %0d, expected %0d", what, bank, status[STATUS_BANK0_VALID + bank],
                       bank_valid[bank]));
      end
    end
  endtask

  // Write one 256-bit weight word to the load bank
  task automatic load_weight_word(input int set, input int word);
    logic [31:0] status;
    for (int part = 0; part < 8; part++) begin
      reg_write(REG_WEIGHT_DATA + 8'(4 * part), weight_mem[set * SET_LINES + word * 8 + part]);
    end
    reg_write(REG_WEIGHT_ADDR, 32'(word));
    bank_valid[1 - active_bank] = 1'b0;
    if (check_weight_pending) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_WEIGHT_PENDING]) begin
        fail($sformatf("WEIGHT_PENDING still set after the response to weight word %0d", word));
      end
    end
  endtask

  task automatic load_weight_words(input int set, input int first, input int last);
    for (int word = first; word <= last; word++) begin
      load_weight_word(set, word);
    end
  endtask

  // Mark the load bank for the next frame start
  task automatic apply_load_bank();
    logic start_waiting;
    start_waiting = in_packet && drive_beat == frame_first_beat[packet_frame[drive_packet]];
    apply_cycle = cycle;
    reg_write(REG_CTRL, (1 << CTRL_ENABLE) | (1 << CTRL_APPLY));
    apply_pending = 1'b1;
    bank_valid[1 - active_bank] = 1'b1;

    // Skip the readback when a held frame start may take the bank at once
    if (!start_waiting) begin
      reg_check(REG_CTRL, 1 << CTRL_APPLY, 1 << CTRL_APPLY, "CTRL.APPLY after APPLY");
      check_banks("after APPLY");
    end
  endtask

  // Give the next frame its weight set
  task automatic prepare_weights(input int set, input logic force_load);
    int load_bank;
    if (!force_load && !apply_pending && bank_valid[active_bank] && bank_set[active_bank] == set) begin
      return;
    end
    load_bank = 1 - active_bank;
    if (force_load || !(bank_valid[load_bank] && bank_set[load_bank] == set)) begin
      $display("progress: loading weight set %0d into bank %0d at cycle %0d", set, load_bank, cycle);
      load_weight_words(set, 0, 23);
      bank_set[load_bank] = set;
    end
    apply_load_bank();
  endtask

  // Program size and noise of a frame
  task automatic configure_settings(input int frame_index);
    logic [31:0] size;
    size = (32'(frame_height[frame_index]) << 16) | 32'(frame_width[frame_index]);
    if (!size_known || size != programmed_size) begin
      reg_write(REG_FRAME_SIZE, size);
      programmed_size = size;
      size_known = 1'b1;
      reg_check(REG_FRAME_SIZE, 32'h0FFF_0FFF, size, "FRAME_SIZE readback");
    end
    if (!noise_known || frame_noise[frame_index] != programmed_noise) begin
      reg_write(REG_NOISE, 32'(frame_noise[frame_index]));
      programmed_noise = frame_noise[frame_index];
      noise_known = 1'b1;
      reg_check(REG_NOISE, 32'h7F, 32'(programmed_noise), "NOISE readback");
    end
  endtask

  task automatic configure_frame(input int frame_index);
    configure_settings(frame_index);
    prepare_weights(frame_set[frame_index], 1'b0);
  endtask

  // Update the model once a frame has started
  task automatic note_frame_start(input int frame_index);
    logic refused_before;

    // Expect a refused frame to leave its error bits and nothing else, and clear its size error
    if (frame_refused[frame_index]) begin
      while (drive_packet <= frame_last_packet[frame_index]) begin
        @(negedge clk);
      end
      wait_clocks(16);
      $display("progress: refused frame %0d dropped by cycle %0d", frame_index, cycle);
      check_banks($sformatf("after refused frame %0d", frame_index));
      reg_check(REG_ERROR, (1 << ERROR_FRAME_SIZE) | (1 << ERROR_OUTSIDE), (1 << ERROR_FRAME_SIZE) | (1 << ERROR_OUTSIDE),
                $sformatf("ERROR after refused frame %0d", frame_index));
      reg_write(REG_ERROR, 1 << ERROR_FRAME_SIZE);

      // Expect FRAME_BUSY still 0 while no earlier frame has started
      refused_before = 1'b1;
      for (int earlier = 0; earlier < frame_index; earlier++) begin
        refused_before = refused_before && frame_refused[earlier];
      end
      if (refused_before) begin
        reg_check(REG_STATUS, 1 << STATUS_FRAME_BUSY, 0, "STATUS.FRAME_BUSY after a refused frame");
      end
      return;
    end
    wait_rows(frame_index, 2);
    if (apply_pending) begin
      active_bank = 1 - active_bank;
      apply_pending = 1'b0;
      if (frame_start_cycle[frame_index] <= apply_cycle) begin
        fail($sformatf("frame %0d started before its weights were applied", frame_index));
      end
    end
    check_banks($sformatf("after the start of frame %0d", frame_index));
    reg_check(REG_STATUS, (1 << STATUS_FRAME_BUSY) | (1 << STATUS_HOLD), 1 << STATUS_FRAME_BUSY,
              $sformatf("STATUS during frame %0d", frame_index));
    reg_check(REG_CTRL, 1 << CTRL_APPLY, 0, "CTRL.APPLY after the frame start");
  endtask

  // Let the driver send up to the end of a frame
  task automatic allow_frame(input int frame_index);
    allow_packets = frame_last_packet[frame_index] + 1;
  endtask

  // Send a range of frames, programming each during its predecessor
  task automatic run_frames(input int first, input int last);
    for (int frame_index = first; frame_index <= last; frame_index++) begin
      if (frame_index > first) begin
        note_frame_start(frame_index - 1);
      end
      configure_frame(frame_index);
      allow_frame(frame_index);
    end
    note_frame_start(last);
  endtask

  // Bring the block up after a reset of both domains
  task automatic start_up();
    reset_all(16);
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h2, "STATUS reset value");
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL reset value");
    reg_check(REG_FRAME_SIZE, 32'hFFFF_FFFF, 0, "FRAME_SIZE reset value");
    reg_check(REG_ERROR, 32'hFFFF_FFFF, 0, "ERROR reset value");
    reg_write(REG_CTRL, 1 << CTRL_ENABLE);
    sync_banks(1'b1);
  endtask

  // Drain the output and make the final checks
  task automatic finish_stream();
    logic [31:0] status;

    // Wait for every expected beat, then for silence
    while (drive_packet < packets || in_packet) begin
      @(negedge clk);
    end
    while (out_pointer < output_beats) begin
      @(negedge clk);
    end
    $display("progress: all %0d expected output beats received at cycle %0d", output_beats, cycle);

    // Expect the block idle once the last pixel has left
    wait_clocks(8);
    reg_read(REG_STATUS, status);
    if (status[STATUS_FRAME_BUSY]) begin
      fail("STATUS.FRAME_BUSY still set after the last output pixel was taken");
    end
    wait_clocks(ROW_PERIOD / 4);

    // Check the error flags and clear them
    reg_check(REG_ERROR, 32'h1F, 32'(expected_error), "ERROR at the end of the run");
    if (expected_error != 0) begin
      reg_write(REG_ERROR, 32'(expected_error));
      reg_check(REG_ERROR, 32'h1F, 0, "ERROR after write-one-to-clear");
    end
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID at the end of the run");
    if (out_beats == 0) begin
      fail("no output beat was seen");
    end

    // Bound the input pauses inside frames sent at the row period
    if (row_period == ROW_PERIOD && !random_backpressure && expected_error == 0) begin
      for (int frame_index = pause_check_first; frame_index < frames; frame_index++) begin
        if (frame_wait_cycles[frame_index] >= 15936) begin
          fail($sformatf("s_axis_tready was low for %0d cycles inside frame %0d, the limit is 15,936",
                         frame_wait_cycles[frame_index], frame_index));
        end
      end
    end
    $display("result: %0d input beats, %0d output beats, %0d mismatches", in_beats, out_beats, mismatches);
  endtask

  // Report the sustained stream figures
  task automatic report_workload();
    $display("FIGURE input_pixels_per_cycle %0.4f", input_rate_min);
    $display("FIGURE output_pixels_per_cycle %0.4f", output_rate_min);
    $display("FIGURE latency_rows %0.3f", real'(latency_max) / real'(ROW_PERIOD));
    if (input_rate_min < 1.0) begin
      fail($sformatf("input rate %0.4f pixels a cycle is below 1.0", input_rate_min));
    end
    if (output_rate_min < 1.0) begin
      fail($sformatf("output rate %0.4f pixels a cycle is below 1.0", output_rate_min));
    end
    if (real'(latency_max) / real'(ROW_PERIOD) > 20.0) begin
      fail($sformatf("latency %0.3f rows exceeds 20", real'(latency_max) / real'(ROW_PERIOD)));
    end
  endtask

  // run: sustained 4K stream
  task automatic run_workload();
    workload_checks = 1'b1;
    start_up();
    run_frames(0, frames - 1);
    finish_stream();
    report_workload();
  endtask

  // run: plain sequence of frames
  task automatic run_plain();
    start_up();
    run_frames(0, frames - 1);
    finish_stream();
  endtask

  // Check reserved addresses, read-only registers and write strobes
  task automatic check_register_rules();
    logic [1:0] response;
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write to it");
    reg_check(8'h1C, 32'hFFFF_FFFF, 0, "unlisted address 0x1C");
    reg_write(8'h1C, 32'hFFFF_FFFF);
    reg_check(8'h1C, 32'hFFFF_FFFF, 0, "unlisted address 0x1C after a write");
    reg_check(REG_WEIGHT_ADDR, 32'hFFFF_FFFF, 0, "WEIGHT_ADDR reads 0");
    reg_write(REG_NOISE, 32'hFFFF_FF80 | 32'(programmed_noise));
    reg_check(REG_NOISE, 32'hFFFF_FFFF, 32'(programmed_noise), "NOISE reserved bits");

    // Write with strobes cleared
    write_strobe = 4'h0;
    reg_write(REG_NOISE, 32'h55);
    reg_write(REG_CTRL, (1 << CTRL_ENABLE) | (1 << CTRL_APPLY));
    write_strobe = 4'h3;
    reg_write(REG_FRAME_SIZE, 32'h0FFF_0ABC);
    write_strobe = 4'hF;
    reg_check(REG_NOISE, 32'hFFFF_FFFF, 32'(programmed_noise), "NOISE after a write without strobes");
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 1 << CTRL_ENABLE, "CTRL after an APPLY without strobes");
    reg_check(REG_FRAME_SIZE, 32'hFFFF_FFFF, {programmed_size[31:16], 16'h0ABC}, "FRAME_SIZE after a low-half write");
    write_strobe = 4'hC;
    reg_write(REG_FRAME_SIZE, 32'h0ABC_0FFF);
    write_strobe = 4'hF;
    reg_check(REG_FRAME_SIZE, 32'hFFFF_FFFF, 32'h0ABC_0ABC, "FRAME_SIZE after a high-half write");
    reg_write(REG_FRAME_SIZE, programmed_size);

    // Write every weight data register, one byte lane pattern at a time, and read each back
    for (int part = 0; part < 8; part++) begin
      write_strobe = 4'hF;
      reg_write(REG_WEIGHT_DATA + 8'(4 * part), 32'h0101_0101 * 32'(part + 1));
      write_strobe = 4'(4'h5 << (part % 2));
      reg_write(REG_WEIGHT_DATA + 8'(4 * part), 32'hF0F0_F0F0);
    end
    write_strobe = 4'hF;
    for (int part = 0; part < 8; part++) begin
      reg_check(REG_WEIGHT_DATA + 8'(4 * part), 32'hFFFF_FFFF,
                (part % 2 == 0) ? (32'h0101_0101 * 32'(part + 1)) & 32'hFF00_FF00 | 32'h00F0_00F0
                                : (32'h0101_0101 * 32'(part + 1)) & 32'h00FF_00FF | 32'hF000_F000,
                $sformatf("WEIGHT_DATA%0d after a byte-lane write", part));
    end

    // Leave the write response waiting for bready, which must hold it
    axil_point();
    axil_write_drive(REG_NOISE, 32'(programmed_noise));
    axil_write_accept();
    repeat (6) begin
      @(posedge aclk);
    end
    if (!s_axil_bvalid || s_axil_bresp !== OKAY) begin
      fail("write response to NOISE not held while s_axil_bready was low");
    end
    axil_point();
    axil_write_response(response);
    if (response !== OKAY) begin
      fail($sformatf("held write response to NOISE is %0d", response));
    end

    // Leave a read response waiting for rready, which must hold it
    axil_point();
    s_axil_araddr <= REG_ID;
    s_axil_arvalid <= 1'b1;
    @(posedge aclk);
    while (!(s_axil_arvalid && s_axil_arready)) begin
      @(posedge aclk);
    end
    axil_point();
    s_axil_arvalid <= 1'b0;
    repeat (6) begin
      @(posedge aclk);
    end
    if (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== {OKAY, ID_VALUE}) begin
      fail("read response of ID not held while s_axil_rready was low");
    end
    axil_point();
    s_axil_rready <= 1'b1;
    @(posedge aclk);
    while (!(s_axil_rvalid && s_axil_rready)) begin
      @(posedge aclk);
    end
    axil_point();
    s_axil_rready <= 1'b0;
  endtask

  // run: settings and weights change per frame
  task automatic run_switch();
    logic [31:0] size;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic address_done;
    logic data_done;
    logic read_done;
    logic response_done;
    logic read_answered;
    start_up();
    configure_frame(0);
    allow_frame(0);
    note_frame_start(0);
    check_register_rules();

    // Write and read FRAME_SIZE in the same cycle
    size = (32'(frame_height[1]) << 16) | 32'(frame_width[1]);
    axil_point();
    axil_write_drive(REG_FRAME_SIZE, size);
    axil_read_drive(REG_FRAME_SIZE);
    s_axil_bready <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    response_done = 1'b0;
    read_answered = 1'b0;
    while (!(response_done && read_answered)) begin
      @(posedge aclk);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_done = 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response_done = 1'b1;
        write_response = s_axil_bresp;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_answered = 1'b1;
        read_response = s_axil_rresp;
        data = s_axil_rdata;
      end
      axil_point();
      if (address_done) begin
        s_axil_awvalid <= 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid <= 1'b0;
      end
      if (read_done) begin
        s_axil_arvalid <= 1'b0;
      end
      if (response_done) begin
        s_axil_bready <= 1'b0;
      end
      if (read_answered) begin
        s_axil_rready <= 1'b0;
      end
    end
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail("simultaneous FRAME_SIZE write and read were not both answered OKAY");
    end
    if ((data & 32'h0FFF_0FFF) !== (programmed_size & 32'h0FFF_0FFF)) begin
      fail($sformatf("simultaneous read returned 0x%08h, expected the old value 0x%08h", data, programmed_size));
    end
    programmed_size = size;
    reg_check(REG_FRAME_SIZE, 32'h0FFF_0FFF, size, "FRAME_SIZE after the simultaneous write");

    // Continue with per-frame settings
    configure_frame(1);
    allow_frame(1);
    for (int frame_index = 2; frame_index < frames; frame_index++) begin
      note_frame_start(frame_index - 1);
      configure_frame(frame_index);
      allow_frame(frame_index);
    end
    note_frame_start(frames - 1);
    finish_stream();
  endtask

  // run: weight loading rules
  task automatic run_weights();
    int load_bank;
    check_weight_pending = 1'b1;

    // Load weights as the first accesses after reset
    reset_all(16);
    $display("progress: loading weight set %0d right after reset", frame_set[0]);
    active_bank = 0;
    bank_known[0] = 1'b0;
    bank_known[1] = 1'b0;
    load_weight_words(frame_set[0], 0, 23);
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    sync_banks(1'b1);
    bank_set[1 - active_bank] = frame_set[0];
    configure_settings(0);
    apply_load_bank();
    allow_frame(0);

    // Load the next set during a preview frame
    note_frame_start(0);
    configure_settings(1);
    prepare_weights(frame_set[1], 1'b1);

    // Refuse a weight write while APPLY is pending
    reg_write_expect(REG_WEIGHT_ADDR, 0, SLVERR);
    check_banks("after a weight write refused with APPLY pending");
    allow_frame(1);
    note_frame_start(1);

    // Start a frame in the middle of a load without APPLY
    configure_settings(2);
    allow_frame(2);
    wait_rows(1, frame_height[1] - 1);
    load_bank = 1 - active_bank;
    $display("progress: loading weight set %0d into bank %0d without APPLY at cycle %0d", frame_set[0], load_bank, cycle);
    load_weight_words(frame_set[0], 0, 11);
    wait_rows(2, 1);
    load_weight_words(frame_set[0], 12, 23);
    bank_set[load_bank] = frame_set[0];
    bank_known[load_bank] = 1'b0;
    note_frame_start(2);
    finish_stream();
  endtask

  // Poll STATUS until the BIST ends, and check its result
  task automatic wait_mbist(input int start_cycle, input logic [7:0] expected_fail = '0);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    while (!status[STATUS_MBIST_DONE] && cycle - start_cycle < 110000) begin
      wait_clocks(500);
      reg_read(REG_STATUS, status);
    end
    $display("progress: MBIST done at cycle %0d, %0d cycles after the start", cycle, cycle - start_cycle);
    if (!status[STATUS_MBIST_DONE]) begin
      fail("MBIST_DONE not set within 110,000 cycles of the start");
    end
    if (status[STATUS_MBIST_FAIL] !== (expected_fail != 0) || status[STATUS_MBIST_BUSY]) begin
      fail($sformatf("STATUS after MBIST is 0x%08h, expected MBIST_FAIL %0d and MBIST_BUSY 0", status,
                     expected_fail != 0));
    end
    reg_check(REG_MBIST_FAIL, 32'hFFFF_FFFF, 32'(expected_fail), "MBIST_FAIL register");
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 1 << CTRL_ENABLE, "CTRL after MBIST");
  endtask

  // run: memory BIST, a held frame until reload, then a BIST that waits for the frame
  task automatic run_mbist();
    int start_cycle;
    int bank_before;
    start_up();
    configure_settings(0);
    prepare_weights(frame_set[0], 1'b0);

    // Run the BIST
    $display("progress: MBIST started at cycle %0d", cycle);
    bank_before = active_bank;
    reg_write(REG_CTRL, (1 << CTRL_ENABLE) | (1 << CTRL_MBIST_START));
    start_cycle = cycle;
    reg_check(REG_STATUS, 1 << STATUS_MBIST_BUSY, 1 << STATUS_MBIST_BUSY, "STATUS.MBIST_BUSY after MBIST_START");
    reg_write_expect(REG_WEIGHT_ADDR, 0, SLVERR);
    wait_mbist(start_cycle);

    // Expect both banks invalid and the frame held
    sync_banks(1'b1);
    if (active_bank != bank_before) begin
      fail("ACTIVE_BANK changed by MBIST");
    end
    allow_frame(0);
    wait_clocks(ROW_PERIOD);
    if (in_beats != 0) begin
      fail($sformatf("%0d input beats taken after MBIST without a weight reload", in_beats));
    end
    reg_check(REG_STATUS, 1 << STATUS_HOLD, 1 << STATUS_HOLD, "STATUS.HOLD with a frame waiting after MBIST");

    // Reload and let the frame run
    prepare_weights(frame_set[0], 1'b0);
    note_frame_start(0);

    // Start the BIST again once the frame is in, which must wait until its last pixel has left
    while (drive_packet < packets) begin
      @(negedge clk);
    end
    reg_write(REG_CTRL, (1 << CTRL_ENABLE) | (1 << CTRL_MBIST_START));
    start_cycle = cycle;
    $display("progress: MBIST started with the frame in flight at cycle %0d", cycle);
    reg_check(REG_STATUS, (1 << STATUS_FRAME_BUSY) | (1 << STATUS_MBIST_BUSY) | (1 << STATUS_MBIST_DONE),
              (1 << STATUS_FRAME_BUSY) | (1 << STATUS_MBIST_BUSY), "STATUS after MBIST_START with a frame in flight");
    while (out_pointer < output_beats) begin
      @(negedge clk);
    end
    wait_mbist(start_cycle);
    sync_banks(1'b1);
    finish_stream();
  endtask

  // Give one comma-separated field of a fault
  function automatic string fault_field(input string text, input int index);
    int start;
    int count;
    start = 0;
    count = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text[position] == ",") begin
        if (count == index) begin
          return text.substr(start, position - 1);
        end
        count++;
        start = position + 1;
      end
    end
    return "";
  endfunction

  // Map the units of the injected faults to MBIST_FAIL bits
  task automatic injected_fail_bits(output logic [7:0] bits);
    string text;
    string unit;
    bits = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (!$value$plusargs($sformatf("sram_fault%0d=%%s", slot), text)) begin
        continue;
      end
      unit = fault_field(text, 0);
      if (unit == "u_input_buffer0") begin
        bits[0] = 1'b1;
      end else if (unit == "u_input_buffer1") begin
        bits[1] = 1'b1;
      end else if (unit == "u_output_buffer0") begin
        bits[2] = 1'b1;
      end else if (unit == "u_output_buffer1") begin
        bits[3] = 1'b1;
      end else if (unit.len() == 9 && unit.substr(0, 7) == "u_stripe" && unit[8] >= "0" && unit[8] <= "3") begin
        bits[4 + unit[8] - "0"] = 1'b1;
      end else begin
        fail($sformatf("fault %s names no macro group of MBIST_FAIL", text));
      end
    end
  endtask

  // run: memory BIST with faults injected into chosen macros
  task automatic run_mbist_faults();
    logic [7:0] expected_fail;
    int start_cycle;
    injected_fail_bits(expected_fail);
    if (expected_fail == 0) begin
      fail("no +sram_faultN plusarg names a macro");
    end
    start_up();
    $display("progress: MBIST started at cycle %0d, expecting MBIST_FAIL 0x%02h", cycle, expected_fail);
    reg_write(REG_CTRL, (1 << CTRL_ENABLE) | (1 << CTRL_MBIST_START));
    start_cycle = cycle;
    wait_mbist(start_cycle, expected_fail);
    sync_banks(1'b1);
  endtask

  // Send one frame alone from reset, hold m_axis_tready low over its end, and expect it to drain
  task automatic run_drain(input int frame_index, input int stall_offset, input int stall_cycles);
    logic [31:0] status;
    int first_cycle;
    int rows_out;
    int deadline;
    logic drained;

    // Reset, then load and apply the frame's weights
    start_up();
    size_known = 1'b0;
    noise_known = 1'b0;
    out_frame_base = frame_index;
    out_pointer = frame_output_end[frame_index - 1];
    frame_latency_checked[frame_index] = 1'b1;
    configure_frame(frame_index);

    // Place the stall from the frame's first input beat
    frame_start_cycle[frame_index] = -1;
    allow_frame(frame_index);
    while (frame_start_cycle[frame_index] < 0) begin
      @(negedge clk);
    end
    first_cycle = frame_start_cycle[frame_index];
    stall_first_edge = first_cycle + stall_offset;
    stall_last_edge = stall_first_edge + stall_cycles - 1;
    $display("progress: drain frame %0d first beat at cycle %0d, m_axis_tready low from cycle %0d to %0d (first beat + %0d to + %0d)",
             frame_index, first_cycle, stall_first_edge, stall_last_edge, stall_offset, stall_offset + stall_cycles - 1);
    note_frame_start(frame_index);

    // Expect the stall to cover the last input pixel
    while (drive_packet <= frame_last_packet[frame_index]) begin
      @(negedge clk);
    end
    $display("progress: drain frame %0d last input pixel at cycle %0d (first beat + %0d)", frame_index, in_row_end_cycle,
             in_row_end_cycle - first_cycle);
    if (in_row_end_cycle < stall_first_edge || in_row_end_cycle > stall_last_edge) begin
      fail($sformatf("the last input pixel of drain frame %0d came at cycle %0d, outside the stall; the case did not run as intended",
                     frame_index, in_row_end_cycle));
    end

    // Wait a bounded time after m_axis_tready rises for every row and then for FRAME_BUSY to clear
    while (cycle <= stall_last_edge) begin
      @(negedge clk);
    end
    deadline = cycle + DRAIN_LIMIT;
    while (out_pointer < frame_output_end[frame_index] && cycle < deadline) begin
      @(negedge clk);
    end
    drained = out_pointer >= frame_output_end[frame_index];
    if (drained) begin
      $display("progress: drain frame %0d left completely %0d cycles after m_axis_tready rose", frame_index,
               cycle - stall_last_edge - 1);
      wait_clocks(8);
    end else begin
      rows_out = (out_pointer - frame_output_end[frame_index - 1]) / frame_width[frame_index];
      fail($sformatf("drain frame %0d: %0d of %0d output rows left within %0d cycles after m_axis_tready rose at cycle %0d, m_axis_tvalid is %0d",
                     frame_index, rows_out, frame_height[frame_index], DRAIN_LIMIT, stall_last_edge + 1, m_axis_tvalid));
    end
    reg_read(REG_STATUS, status);
    if (status[STATUS_FRAME_BUSY]) begin
      fail($sformatf("drain frame %0d: STATUS reads 0x%08h with FRAME_BUSY set at cycle %0d, %0d cycles after m_axis_tready rose",
                     frame_index, status, cycle, cycle - stall_last_edge - 1));
    end
    stall_first_edge = -1;
    stall_last_edge = -1;

    // Clear what is left of a frame that did not drain, so later checks start clean
    if (!drained) begin
      out_pointer = frame_output_end[frame_index];
      reset_all(16);
    end
  endtask

  // run: random and long output backpressure, then output stalls over the end of a frame
  task automatic run_backpressure();
    random_backpressure = 1'b1;
    row_period = 0;
    pause_check_first = 2;
    start_up();
    run_frames(0, 1);

    // Hold the output for six row periods once it flows
    while (out_beats < 3 * frame_width[0]) begin
      @(negedge clk);
    end
    stall_input_left = drive_packet <= frame_last_packet[1];
    long_stall = 1'b1;
    wait_clocks(3 * ROW_PERIOD);
    stall_beats = 0;
    wait_clocks(3 * ROW_PERIOD);
    long_stall = 1'b0;
    if (!stall_input_left) begin
      fail("the long output stall began after the last input row; the input back-pressure check did not run");
    end else if (stall_beats != 0) begin
      fail($sformatf("%0d input beats taken in the last three row periods of a six-row output stall", stall_beats));
    end

    // Let frames 0 and 1 leave
    while (drive_packet <= frame_last_packet[1] || out_pointer < frame_output_end[1]) begin
      @(negedge clk);
    end
    wait_clocks(8);
    reg_check(REG_STATUS, 1 << STATUS_FRAME_BUSY, 0, "STATUS.FRAME_BUSY after frames 0 and 1");

    // Stall from 4,000 cycles before the last input pixel to 4,000 after it, then for 30,000 cycles
    random_backpressure = 1'b0;
    row_period = ROW_PERIOD;
    run_drain(2, (frame_height[2] - 1) * ROW_PERIOD + frame_width[2] - 1 - ROW_PERIOD, 2 * ROW_PERIOD);
    run_drain(3, (frame_height[3] - 1) * ROW_PERIOD + frame_width[3] - 1 - ROW_PERIOD, 30000);
    finish_stream();
  endtask

  // Offer a write at a drive point, so that the port takes it at the third clk edge after, and pulse
  // rst_n so that the first edge sampling it low comes offset edges after the one that takes the write
  task automatic reset_span_write(input logic [7:0] address, input logic [31:0] data, input logic pulse,
                                  input int offset, output int accept_edge, output int rise_edge,
                                  output logic [1:0] response);
    int low_edge;
    int deadline;
    axil_point();
    low_edge = cycle + 3 + offset;
    deadline = cycle + RESPONSE_LIMIT;
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    accept_edge = -1;
    rise_edge = -1;
    response = 2'bxx;

    // Sample between edges, where a value seen at a falling edge is the one that the next rising edge takes
    while ((rise_edge < 0 || cycle <= rise_edge + 3 || (pulse && cycle <= low_edge + RESET_SPAN_LOW + 32))
           && cycle < deadline) begin
      @(negedge clk);
      if (pulse && cycle == low_edge) begin
        rst_n <= 1'b0;
      end
      if (pulse && cycle == low_edge + RESET_SPAN_LOW) begin
        rst_n <= 1'b1;
      end
      if (accept_edge >= 0 && cycle == accept_edge + 1) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
      end
      if (accept_edge < 0 && !aclk && s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
        accept_edge = cycle;
      end
      if (rise_edge < 0 && s_axil_bvalid) begin
        rise_edge = cycle - 1;
        response = s_axil_bresp;
      end
      if (rise_edge >= 0 && cycle == rise_edge + 3) begin
        s_axil_bready <= 1'b0;
      end
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    if (accept_edge != low_edge - offset) begin
      fail($sformatf("write to 0x%02h taken at edge %0d, expected %0d; the rst_n offset of %0d was not applied",
                     address, accept_edge, low_edge - offset, offset));
    end
    if (rise_edge < 0) begin
      fail($sformatf("write to 0x%02h with rst_n first sampled low %0d edges after its acceptance got no response within %0d cycles",
                     address, offset, RESPONSE_LIMIT));
    end
    wait_clocks(16);
  endtask

  // Sweep the rst_n fall over the response of a CTRL or WEIGHT_ADDR write
  task automatic sweep_reset_span(input string name, input logic [7:0] address, input logic [31:0] data);
    int accept_edge;
    int rise_edge;
    int latency;
    int last_offset;
    logic [1:0] response;
    string code;

    // Measure the response time without a reset
    reset_span_write(address, data, 1'b0, 0, accept_edge, rise_edge, response);
    latency = rise_edge - accept_edge;
    $display("progress: %s write without rst_n: BVALID rises %0d clk edges after the edge that takes it, response %0d",
             name, latency, response);
    if (response !== OKAY) begin
      fail($sformatf("%s write of 0x%08h without rst_n answered %0d", name, data, response));
    end
    last_offset = (latency + 4 > 16) ? latency + 4 : 16;
    if (last_offset > 64) begin
      last_offset = 64;
    end

    // Expect SLVERR from every response that rises once the span has begun
    for (int offset = -2; offset <= last_offset; offset++) begin
      reset_span_write(address, data, 1'b1, offset, accept_edge, rise_edge, response);
      if (rise_edge < 0) begin
        continue;
      end
      code = $sformatf("code %0d", response);
      if (response === SLVERR) begin
        code = "SLVERR";
      end else if (response === OKAY) begin
        code = "OKAY";
      end
      $display("progress: %s write taken at edge A, rst_n first sampled low at A%0s%0d, BVALID rises at A+%0d with %0s",
               name, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, rise_edge - accept_edge, code);
      if (rise_edge >= accept_edge + offset && response !== SLVERR) begin
        fail($sformatf("%s write taken at edge A: BVALID rose at A+%0d with response %0d, at or after rst_n was first sampled low at A%0s%0d; expected SLVERR",
                       name, rise_edge - accept_edge, response, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset));
      end
      if (rise_edge < accept_edge + offset - 1 && response !== OKAY) begin
        fail($sformatf("%s write taken at edge A: BVALID rose at A+%0d with response %0d, before the rst_n span began at A+%0d; expected OKAY",
                       name, rise_edge - accept_edge, response, offset - 1));
      end
    end
  endtask

  // run: each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    int polls;
    int release_cycle;
    start_up();
    configure_frame(0);
    allow_frame(0);
    note_frame_start(0);
    configure_frame(1);
    allow_frame(1);
    note_frame_start(1);

    // Hold an output pixel of frame 0 mid-row, then wait for frame 1 to be mid-row at the input
    while (!(out_frame == 0 && out_row >= 2 && out_column >= 100)) begin
      @(negedge clk);
    end
    long_stall = 1'b1;
    polls = 0;
    while (!(in_packet && packet_frame[drive_packet] == 1 && drive_beat - packet_first[drive_packet] >= 64)
           && polls < 2 * ROW_PERIOD) begin
      @(negedge clk);
      polls = polls + 1;
    end
    if (polls >= 2 * ROW_PERIOD || !m_axis_tvalid) begin
      fail("frame 1 was not mid-row at the input while an output pixel of frame 0 waited; the reset was not applied mid-traffic");
    end

    // Assert rst_n right after a weight write is taken
    $display("progress: rst_n asserted in frame 1 row %0d, frame 0 output row %0d, at cycle %0d", frame_rows_accepted[1],
             out_row, cycle);
    for (int part = 0; part < 8; part++) begin
      reg_write(REG_WEIGHT_DATA + 8'(4 * part), weight_mem[frame_set[0] * SET_LINES + part]);
    end
    axil_point();
    axil_write_drive(REG_WEIGHT_ADDR, 0);
    axil_write_accept();

    // Assert rst_n once the write is seen waiting for the partitions
    reg_read(REG_STATUS, status);
    if (!status[STATUS_WEIGHT_PENDING] || s_axil_bvalid) begin
      fail("the weight write was answered before rst_n; the outstanding write was not tested");
    end
    rst_n <= 1'b0;
    axil_write_response(response);
    long_stall = 1'b0;
    if (response !== SLVERR) begin
      fail($sformatf("weight write outstanding at rst_n answered %0d, expected SLVERR", response));
    end

    // Check the answers during rst_n
    out_frame_base = 2;
    reg_read_expect(REG_CTRL, SLVERR, data);
    reg_read_expect(REG_STATUS, SLVERR, data);
    reg_read_expect(REG_MBIST_FAIL, SLVERR, data);
    reg_write_expect(REG_WEIGHT_ADDR, 0, SLVERR);
    reg_write_expect(REG_CTRL, 1 << CTRL_ENABLE, SLVERR);
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during rst_n");
    reg_check(REG_FRAME_SIZE, 32'hFFFF_FFFF, programmed_size, "FRAME_SIZE during rst_n");
    reg_check(REG_NOISE, 32'hFFFF_FFFF, 32'(programmed_noise), "NOISE during rst_n");
    reg_check(REG_ERROR, 32'hFFFF_FFFF, 0, "ERROR during rst_n");
    reg_write(REG_WEIGHT_DATA, weight_mem[frame_set[0] * SET_LINES]);
    reg_check(REG_WEIGHT_DATA, 32'hFFFF_FFFF, weight_mem[frame_set[0] * SET_LINES], "WEIGHT_DATA0 during rst_n");
    wait_clocks(16);

    // Read STATUS in the first cycle after rst_n ends, then until the release is over
    axil_point();
    rst_n <= 1'b1;
    release_cycle = cycle;
    axil_read_drive(REG_STATUS);
    axil_read_finish(data, response);
    polls = 0;
    while (cycle - release_cycle <= 18 && polls < 20) begin
      axil_read(REG_STATUS, data, response);
      polls = polls + 1;
    end
    reg_read(REG_STATUS, status);
    if (status[9:0] !== 10'h2) begin
      fail($sformatf("STATUS after rst_n reads 0x%08h, expected the reset value 0x00000002", status));
    end
    $display("progress: rst_n released at cycle %0d", release_cycle);
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL after rst_n");
    sync_banks(1'b1);

    // Expect the rest of frame 1 held while no frame may start
    wait_clocks(2 * ROW_PERIOD);
    if (drive_packet >= frame_first_packet[2]) begin
      fail("the rest of the cut frame was taken while no frame could start");
    end

    // Program frame 2 and reload its weights, so that the rest of frame 1 is dropped, sent as fast as it is taken
    row_period = 0;
    configure_frame(2);
    while (drive_packet < frame_first_packet[2]) begin
      @(negedge clk);
    end
    row_period = ROW_PERIOD;
    wait_clocks(16);
    reg_check(REG_ERROR, 32'hFFFF_FFFF, 1 << ERROR_OUTSIDE, "ERROR after the cut frame");
    reg_write(REG_ERROR, 1 << ERROR_OUTSIDE);
    reg_check(REG_ERROR, 32'hFFFF_FFFF, 0, "ERROR after write-one-to-clear");
    allow_frame(2);
    note_frame_start(2);

    // Load the other bank too, so frame 3 leaves frame 2's bank to the load
    configure_settings(3);
    prepare_weights(frame_set[3], 1'b1);
    allow_frame(3);
    note_frame_start(3);

    // Leave a weight write waiting on the bank that frame 2 still uses
    wait_rows(3, 4);
    if (out_pointer >= frame_output_end[2]) begin
      fail("frame 2 left before frame 3 row 4; the waiting weight write test did not run");
    end
    for (int part = 0; part < 8; part++) begin
      reg_write(REG_WEIGHT_DATA + 8'(4 * part), weight_mem[frame_set[2] * SET_LINES + part]);
    end
    axil_point();
    axil_write_drive(REG_WEIGHT_ADDR, 0);
    axil_write_accept();
    bank_valid[1 - active_bank] = 1'b0;
    wait_clocks(200);
    if (s_axil_bvalid && out_pointer < frame_output_end[2]) begin
      fail("weight write to a bank in use was answered while frame 2 was in flight");
    end

    // Read while the write waits
    reg_check(REG_STATUS, 1 << STATUS_WEIGHT_PENDING, 1 << STATUS_WEIGHT_PENDING,
              "STATUS.WEIGHT_PENDING while a weight write waits");

    // Pulse aresetn with the write outstanding
    $display("progress: aresetn asserted in frame 3 row %0d at cycle %0d", frame_rows_accepted[3], cycle);
    axil_point();
    aresetn <= 1'b0;
    wait_clocks(16);

    // Write FRAME_SIZE in the first cycle after aresetn ends
    axil_point();
    aresetn <= 1'b1;
    axil_write_drive(REG_FRAME_SIZE, programmed_size);
    axil_write_accept();
    axil_write_response(response);
    if (response !== OKAY) begin
      fail($sformatf("FRAME_SIZE write in the first cycle after aresetn answered %0d", response));
    end
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after aresetn");
    reg_check(REG_NOISE, 32'hFFFF_FFFF, 0, "NOISE after aresetn");
    reg_check(REG_WEIGHT_DATA, 32'hFFFF_FFFF, 0, "WEIGHT_DATA0 after aresetn");
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 1 << CTRL_ENABLE, "CTRL kept over aresetn");
    noise_known = 1'b0;

    // Expect weight writes refused until the waiting word is stored
    for (int part = 0; part < 8; part++) begin
      reg_write(REG_WEIGHT_DATA + 8'(4 * part), weight_mem[frame_set[2] * SET_LINES + part]);
    end
    reg_read(REG_STATUS, status);
    if (!status[STATUS_WEIGHT_PENDING]) begin
      fail("WEIGHT_PENDING cleared by aresetn or before frame 2 left; the SLVERR rule was not tested");
    end else begin
      reg_write_expect(REG_WEIGHT_ADDR, 0, SLVERR);
    end

    // Write CTRL while the word waits, and expect its response only once WEIGHT_PENDING reads 0
    axil_point();
    axil_write_drive(REG_CTRL, 32'h0);
    axil_write_accept();
    reg_read(REG_STATUS, status);
    polls = 0;
    while (status[STATUS_WEIGHT_PENDING] && polls < 400) begin
      if (s_axil_bvalid) begin
        fail("CTRL write answered while STATUS.WEIGHT_PENDING reads 1 after aresetn");
      end
      wait_clocks(ROW_PERIOD / 8);
      reg_read(REG_STATUS, status);
      polls = polls + 1;
    end
    if (status[STATUS_WEIGHT_PENDING]) begin
      fail("WEIGHT_PENDING never cleared after aresetn");
    end
    axil_write_response(response);
    if (response !== OKAY) begin
      fail($sformatf("CTRL write that waited for WEIGHT_PENDING answered %0d", response));
    end
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL after the write that waited for WEIGHT_PENDING");
    reg_write(REG_CTRL, 1 << CTRL_ENABLE);
    reg_write(REG_WEIGHT_ADDR, 0);
    sync_banks(1'b0);

    // Finish with frame 4
    configure_frame(4);
    allow_frame(4);
    note_frame_start(4);
    finish_stream();

    // Let rst_n fall around the response of a register write in the clk domain
    sweep_reset_span("CTRL", REG_CTRL, 1 << CTRL_ENABLE);
    sweep_reset_span("WEIGHT_ADDR", REG_WEIGHT_ADDR, 0);
    reg_check(REG_STATUS, 32'h3FF, 32'h2, "STATUS after the rst_n sweep");
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL after the rst_n sweep");
  endtask

  // Change scan_en now, at a falling edge after a phase3 edge, and hold clk low
  task automatic set_scan_enable(input logic value);
    clock_stretch = 1'b1;
    scan_en <= value;
  endtask

  // Run clk for phase periods, driving each domain's scan_in after its own edges
  task automatic shift_phases(input int periods);
    for (int edge_index = 0; edge_index < 4 * periods; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (chain / PART_SCAN_CHAINS == edge_index % 4 || (chain >= 4 * PART_SCAN_CHAINS && edge_index % 4 == 0)) begin
          scan_in[chain] <= 1'($urandom);
        end
      end
    end
  endtask

  // Change rst_n now, at a falling edge, and hold clk low
  task automatic set_capture_reset(input logic value);
    clock_stretch = 1'b1;
    rst_n <= value;
  endtask

  // run: scan shift session with one capture under rst_n, then a functional frame
  task automatic run_shift();
    logic [31:0] status;
    start_up();

    // Allow a frame start, so that s_axis_tready is high when the session begins
    reg_write(REG_CTRL, (1 << CTRL_ENABLE) | (1 << CTRL_APPLY));
    reg_read(REG_STATUS, status);
    wait_clocks(8);
    if (s_axis_tready !== 1'b1 || status[STATUS_HOLD]) begin
      fail($sformatf("s_axis_tready is %0d and STATUS 0x%08h before the session, with a frame start allowed",
                     s_axis_tready, status));
    end

    // Enter the session with scan_en raised together with test_mode
    $display("progress: shift session started at cycle %0d", cycle);
    monitor_enable = 1'b0;
    session_checks = 1'b1;
    @(negedge clk);
    clock_stretch = 1'b1;
    test_mode <= 1'b1;
    scan_en <= 1'b1;

    // Keep STATUS reads offered through the session, so the register port has outputs that change
    s_axil_araddr <= REG_STATUS;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;

    // Load the chains three times with one capture between loads, the second capture under rst_n
    shift_phases(1);
    for (int load = 0; load < 3; load++) begin
      shift_phases(520);
      set_scan_enable(1'b0);
      shift_phases(1);
      set_scan_enable(1'b1);
      if (load == 1) begin
        set_capture_reset(1'b0);
        shift_phases(1);
        set_capture_reset(1'b1);
        $display("progress: capture under rst_n at cycle %0d", cycle);
      end
      $display("progress: chain load %0d shifted and captured at cycle %0d", load, cycle);
    end
    shift_phases(520);

    // Expect the capture under rst_n to have reset the clk domain in phase
    if (capture_reset_edge == 0) begin
      fail("no phase0 edge sampled rst_n low in the capture");
    end else if ((capture_reset_edge - 1) % 4 != 0) begin
      fail($sformatf("rst_n was sampled low at session edge %0d, which is not a phase0 edge", capture_reset_edge));
    end
    if (capture_reset_samples != 4) begin
      fail($sformatf("the stream handshakes were sampled %0d times after the capture under rst_n, expected 4",
                     capture_reset_samples));
    end
    session_checks = 1'b0;

    // Leave the session
    clock_stretch = 1'b1;
    test_mode <= 1'b0;
    scan_en <= 1'b0;
    scan_in <= '0;
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
    wait_clocks(8);
    $display("progress: shift session ended at cycle %0d", cycle);
    last_progress = cycle;

    // Reset both domains and run a frame
    axil_point();
    rst_n <= 1'b0;
    aresetn <= 1'b0;
    wait_clocks(4);
    monitor_enable = 1'b1;
    wait_clocks(12);
    axil_point();
    rst_n <= 1'b1;
    aresetn <= 1'b1;
    size_known = 1'b0;
    noise_known = 1'b0;
    wait_clocks(20);
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the shift session");
    reg_check(REG_STATUS, 32'hFFFF_FFFF, 32'h2, "STATUS after the shift session and reset");
    reg_write(REG_CTRL, 1 << CTRL_ENABLE);
    sync_banks(1'b1);
    run_frames(0, frames - 1);
    finish_stream();
  endtask

  // main sequence
  initial begin
    bank_set[0] = -1;
    bank_set[1] = -1;
    bank_valid[0] = 1'b0;
    bank_valid[1] = 1'b0;
    bank_known[0] = 1'b0;
    bank_known[1] = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = {"tests/cases/", test_name};
    end
    if (test_name == "mbist_faults") begin
      $display("run %s", test_name);
    end else begin
      $display("run %s from %s", test_name, case_dir);
      read_case();
    end
    cycle_limit = ROW_PERIOD * (total_rows + 80) + 300000;

    // Pace the input for each run
    if (test_name == "sizes") begin
      row_period = 0;
    end
    if (test_name == "preview") begin
      frame_gap = 2 * ROW_PERIOD;
      cycle_limit = cycle_limit + frames * frame_gap;
    end
    if (test_name == "identity") begin
      identity_check = 1'b1;
    end
    if (test_name == "mbist") begin
      cycle_limit = cycle_limit + 4000000;
    end
    if (test_name == "backpressure") begin
      cycle_limit = cycle_limit + 2 * ROW_PERIOD * total_rows;
    end

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "preview" || test_name == "sizes" || test_name == "identity"
                 || test_name == "malformed") begin
      run_plain();
    end else if (test_name == "switch") begin
      run_switch();
    end else if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "weights") begin
      run_weights();
    end else if (test_name == "mbist") begin
      run_mbist();
    end else if (test_name == "mbist_faults") begin
      run_mbist_faults();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "shift") begin
      run_shift();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
