// Memory BIST sequencer
module mbist_controller
  import melodica_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // command and status
  input  logic                mbist_request,
  input  logic                frame_busy,
  input  logic                pipeline_idle,
  output logic                mbist_busy,
  output logic                mbist_done,
  output logic                mbist_failed,
  output logic [7:0]          mbist_fail_bits,
  output logic                mbist_finish,

  // partition engines
  input  logic [STRIPES-1:0]  stripe_clocked,
  input  logic [STRIPES-1:0]  stripe_done,
  input  logic [STRIPES-1:0]  stripe_fail,
  output logic [STRIPES-1:0]  stripe_start,
  output logic [STRIPES-1:0]  mbist_clock,

  // top row buffers
  output logic                bist_en,
  output logic                bist_ce,
  output logic                bist_we,
  output logic [7:0]          bist_addr,
  output logic [255:0]        bist_wdata,
  input  logic [3:0][255:0]   buffer_rdata
);

  // Ignore the engines' done levels for a few cycles after the start pulse
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_WAIT,
    TEST_CLOCK,
    TEST_RUN,
    TEST_END
  } test_state_t;

  test_state_t test_state;
  logic [2:0]  settle;
  logic        top_running;
  logic        top_finished;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_operation;
  logic        last_address;
  logic        operation_read;
  logic        operation_value;
  logic        check_issue;
  logic        check_expected_issue;
  logic        check_read;
  logic        check_expected;
  logic [3:0]  top_fail;
  logic        write_value;

  // March C-: w0 up, (r0 w1) up, (r1 w0) up, (r0 w1) down, (r1 w0) down, r0 up
  assign last_address = (element == 3'd3 || element == 3'd4) ? (address == 8'd0) : (address == 8'd255);

  always_comb begin
    operation_read = 1'b1;
    operation_value = 1'b0;
    case (element)
      3'd0: begin
        operation_read = 1'b0;
        operation_value = 1'b0;
      end
      3'd1: begin
        operation_read = ~second_operation;
        operation_value = second_operation;
      end
      3'd2: begin
        operation_read = ~second_operation;
        operation_value = ~second_operation;
      end
      3'd3: begin
        operation_read = ~second_operation;
        operation_value = second_operation;
      end
      3'd4: begin
        operation_read = ~second_operation;
        operation_value = ~second_operation;
      end
      default: begin
        operation_read = 1'b1;
        operation_value = 1'b0;
      end
    endcase
  end

  // Sequence the test
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_state <= TEST_IDLE;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_failed <= 1'b0;
      mbist_fail_bits <= 8'd0;
      mbist_finish <= 1'b0;
      mbist_clock <= '0;
      stripe_start <= '0;
      settle <= 3'd0;
    end else begin
      mbist_finish <= 1'b0;
      stripe_start <= '0;
      case (test_state)
        TEST_IDLE: begin
          if (mbist_request) begin
            mbist_busy <= 1'b1;
            mbist_done <= 1'b0;
            mbist_failed <= 1'b0;
            test_state <= TEST_WAIT;
          end
        end

        // Wait until every frame has left
        TEST_WAIT: begin
          if (!frame_busy && pipeline_idle) begin
            mbist_clock <= '1;
            test_state <= TEST_CLOCK;
          end
        end

        // Start the engines once every partition takes edges
        TEST_CLOCK: begin
          if (stripe_clocked == '1) begin
            stripe_start <= '1;
            settle <= SETTLE_CYCLES;
            test_state <= TEST_RUN;
          end
        end

        TEST_RUN: begin
          if (settle != 3'd0) begin
            settle <= settle - 3'd1;
          end else if (stripe_done == '1 && top_finished && !check_issue && !check_read) begin
            mbist_fail_bits <= {stripe_fail, top_fail};
            mbist_failed <= (stripe_fail != '0) | (top_fail != 4'd0);
            mbist_finish <= 1'b1;
            test_state <= TEST_END;
          end
        end

        // Clear the banks at the edge at which busy falls, so that no frame start sees old banks
        default: begin
          mbist_clock <= '0;
          mbist_busy <= 1'b0;
          mbist_done <= 1'b1;
          test_state <= TEST_IDLE;
        end
      endcase
    end
  end

  // Walk the March elements over the row buffers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      top_running <= 1'b0;
      top_finished <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_operation <= 1'b0;
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      if (test_state == TEST_CLOCK && !top_running && !top_finished) begin
        top_running <= 1'b1;
        bist_en <= 1'b1;
        element <= 3'd0;
        address <= 8'd0;
        second_operation <= 1'b0;
      end else if (top_running) begin
        bist_ce <= 1'b1;
        bist_we <= ~operation_read;
        bist_addr <= address;
        write_value <= operation_value;
        if (element == 3'd0 || element == 3'd5 || second_operation) begin
          second_operation <= 1'b0;
          if (last_address) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            if (element == 3'd5) begin
              top_running <= 1'b0;
            end
          end else if (element == 3'd3 || element == 3'd4) begin
            address <= address - 8'd1;
          end else begin
            address <= address + 8'd1;
          end
        end else begin
          second_operation <= 1'b1;
        end
      end else if (top_finished && !check_issue && !check_read) begin
        bist_en <= 1'b0;
      end

      if (test_state == TEST_END) begin
        top_finished <= 1'b0;
      end else if (top_running && element == 3'd5 && last_address) begin
        top_finished <= 1'b1;
      end
    end
  end

  assign bist_wdata = {256{write_value}};

  // Compare reads one cycle after the macro takes them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_issue <= 1'b0;
      check_read <= 1'b0;
    end else begin
      check_issue <= top_running & operation_read;
      check_read <= check_issue;
    end
    check_expected_issue <= operation_value;
    check_expected <= check_expected_issue;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      top_fail <= 4'd0;
    end else if (test_state == TEST_WAIT) begin
      top_fail <= 4'd0;
    end else if (check_read) begin
      for (int buffer = 0; buffer < 4; buffer++) begin
        if (buffer_rdata[buffer] != {256{check_expected}}) begin
          top_fail[buffer] <= 1'b1;
        end
      end
    end
  end

endmodule
