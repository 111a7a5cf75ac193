// AXI4-Lite register block
module csr
  import melodica_pkg::*;
(
  input  logic         aclk,
  input  logic         aresetn,

  // AXI4-Lite slave
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // frame settings for the clk domain
  output logic [11:0]  frame_width,
  output logic [11:0]  frame_height,
  output logic [6:0]   noise_level,

  // control command to the clk domain
  output logic         control_request,
  output logic         control_enable,
  output logic         control_apply,
  output logic         control_mbist,
  input  logic         control_ack,

  // weight command to the clk domain
  output logic         weight_request,
  output logic [4:0]   weight_word,
  output logic [255:0] weight_data,
  input  logic         weight_ack,

  // clk domain state
  input  logic         rst_n,
  input  logic         reset_active,
  input  logic         enable,
  input  logic         frame_busy,
  input  logic         hold,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic         mbist_failed,
  input  logic         apply_pending,
  input  logic         active_bank,
  input  logic [1:0]   bank_valid,
  input  logic         weight_pending,
  input  logic [7:0]   mbist_fail_bits,
  input  logic [4:0]   error_toggle
);

  localparam logic [31:0] IDENTIFIER = 32'h4D4E5231;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_FRAME_SIZE = 6'h03;
  localparam logic [5:0] ADDRESS_NOISE = 6'h04;
  localparam logic [5:0] ADDRESS_ERROR = 6'h05;
  localparam logic [5:0] ADDRESS_MBIST_FAIL = 6'h06;
  localparam logic [5:0] ADDRESS_WEIGHT_ADDR = 6'h08;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    WRITE_REQUEST,
    WRITE_RELEASE,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state;
  logic [5:0]   write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_is_weight;
  logic [1:0]   write_response;
  logic         write_accept;
  logic         clk_target;
  logic         command_target;
  logic         command_ack;

  logic         read_pending;
  logic [5:0]   read_address;
  logic         read_accept;
  logic [31:0]  read_value;
  logic         read_clk_target;

  logic [31:0]  status_value;
  logic [4:0]   error_flags;
  logic [4:0]   error_seen;
  logic [4:0]   error_event;
  logic [4:0]   error_clear;
  logic [31:0]  weight_registers [8];

  // Accept a write when address and data are both valid
  assign write_accept = s_axil_awvalid & s_axil_wvalid & s_axil_awready & s_axil_wready;
  assign read_accept = s_axil_arvalid & s_axil_arready;

  // Decode targets in the clk domain
  assign clk_target = (write_address == ADDRESS_CTRL) | (write_address == ADDRESS_STATUS) | (write_address == ADDRESS_MBIST_FAIL) | (write_address == ADDRESS_WEIGHT_ADDR);
  assign read_clk_target = (read_address == ADDRESS_CTRL) | (read_address == ADDRESS_STATUS) | (read_address == ADDRESS_MBIST_FAIL) | (read_address == ADDRESS_WEIGHT_ADDR);
  assign command_target = (write_address == ADDRESS_CTRL) | (write_address == ADDRESS_WEIGHT_ADDR);
  assign command_ack = write_is_weight ? weight_ack : control_ack;

  // Write channel
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_state <= WRITE_IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      control_request <= 1'b0;
      weight_request <= 1'b0;
      write_is_weight <= 1'b0;
      write_response <= OKAY;
    end else begin
      case (write_state)
        // Raise both readies once address and data are both offered
        WRITE_IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            write_state <= WRITE_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          write_state <= WRITE_EXECUTE;
        end

        WRITE_EXECUTE: begin
          write_response <= OKAY;
          write_state <= WRITE_RESPOND;
          if (clk_target && reset_active) begin
            write_response <= SLVERR;
          end else if (write_address == ADDRESS_CTRL && write_strobe[0]) begin
            // Wait for a weight word left over from before aresetn, and for the last handshake
            if (weight_pending || control_ack) begin
              write_state <= WRITE_EXECUTE;
            end else begin
              control_request <= 1'b1;
              write_is_weight <= 1'b0;
              write_state <= WRITE_REQUEST;
            end
          end else if (write_address == ADDRESS_WEIGHT_ADDR && write_strobe[0]) begin
            if (apply_pending || mbist_busy || weight_pending || weight_ack) begin
              write_response <= SLVERR;
            end else begin
              weight_request <= 1'b1;
              write_is_weight <= 1'b1;
              write_state <= WRITE_REQUEST;
            end
          end
        end

        WRITE_REQUEST: begin
          if (reset_active) begin
            control_request <= 1'b0;
            weight_request <= 1'b0;
            write_response <= SLVERR;
            write_state <= WRITE_RESPOND;
          end else if (command_ack) begin
            control_request <= 1'b0;
            weight_request <= 1'b0;
            write_state <= WRITE_RELEASE;
          end
        end

        WRITE_RELEASE: begin
          if (reset_active) begin
            write_response <= SLVERR;
            write_state <= WRITE_RESPOND;
          end else if (!command_ack) begin
            write_state <= WRITE_RESPOND;
          end
        end

        // Answer a command that meets rst_n with SLVERR, at the pin's first low sample too, since
        // reset_active follows the pin one clk edge late
        WRITE_RESPOND: begin
          if (!s_axil_bvalid) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= (command_target && (reset_active || !rst_n)) ? SLVERR : write_response;
          end else if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // Capture the write
  always_ff @(posedge aclk) begin
    if (write_accept) begin
      write_address <= s_axil_awaddr[7:2];
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Hold the command fields for the clk domain
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      control_enable <= 1'b0;
      control_apply <= 1'b0;
      control_mbist <= 1'b0;
      weight_word <= 5'd0;
    end else if (write_state == WRITE_EXECUTE) begin
      control_enable <= write_data[0];
      control_apply <= write_data[1];
      control_mbist <= write_data[2];
      weight_word <= write_data[4:0];
    end
  end

  // Write the aclk registers
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      frame_width <= 12'd0;
      frame_height <= 12'd0;
      noise_level <= 7'd0;
    end else if (write_state == WRITE_EXECUTE) begin
      if (write_address == ADDRESS_FRAME_SIZE) begin
        if (write_strobe[0]) begin
          frame_width[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          frame_width[11:8] <= write_data[11:8];
        end
        if (write_strobe[2]) begin
          frame_height[7:0] <= write_data[23:16];
        end
        if (write_strobe[3]) begin
          frame_height[11:8] <= write_data[27:24];
        end
      end
      if (write_address == ADDRESS_NOISE && write_strobe[0]) begin
        noise_level <= write_data[6:0];
      end
    end
  end

  // Weight data registers
  for (genvar index = 0; index < 8; index++) begin : gen_weight
    always_ff @(posedge aclk) begin
      if (!aresetn) begin
        weight_registers[index] <= 32'd0;
      end else if (write_state == WRITE_EXECUTE && write_address == 6'h10 + 6'(index)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_strobe[lane]) begin
            weight_registers[index][8*lane +: 8] <= write_data[8*lane +: 8];
          end
        end
      end
    end

    assign weight_data[32*index +: 32] = weight_registers[index];
  end

  // Follow the clk domain's error toggles
  // No reset: the copy tracks the toggles in every cycle, so aresetn can't fake an event.
  always_ff @(posedge aclk) begin
    error_seen <= error_toggle;
  end

  // Ignore the toggles cleared by rst_n
  assign error_event = (error_toggle ^ error_seen) & {5{~reset_active}};
  assign error_clear = (write_state == WRITE_EXECUTE && write_address == ADDRESS_ERROR && write_strobe[0]) ? write_data[4:0] : 5'd0;

  // Set errors ahead of clearing them
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      error_flags <= 5'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_event;
    end
  end

  // Read channel
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= OKAY;
      read_pending <= 1'b0;
    end else begin
      if (read_accept) begin
        s_axil_arready <= 1'b0;
        read_pending <= 1'b1;
      end else if (read_pending) begin
        read_pending <= 1'b0;
        s_axil_rvalid <= 1'b1;
        if (read_clk_target && reset_active) begin
          s_axil_rdata <= 32'd0;
          s_axil_rresp <= SLVERR;
        end else begin
          s_axil_rdata <= read_value;
          s_axil_rresp <= OKAY;
        end
      end else if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
        s_axil_arready <= 1'b1;
      end else if (!s_axil_rvalid) begin
        s_axil_arready <= 1'b1;
      end
    end
  end

  // Capture the read address
  always_ff @(posedge aclk) begin
    if (read_accept) begin
      read_address <= s_axil_araddr[7:2];
    end
  end

  // Status word
  assign status_value = {22'd0, weight_pending | weight_request, bank_valid, active_bank, apply_pending, mbist_failed, mbist_done, mbist_busy, hold, frame_busy};

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CTRL: read_value = {29'd0, 1'b0, apply_pending, enable};
      ADDRESS_STATUS: read_value = status_value;
      ADDRESS_FRAME_SIZE: read_value = {4'd0, frame_height, 4'd0, frame_width};
      ADDRESS_NOISE: read_value = {25'd0, noise_level};
      ADDRESS_ERROR: read_value = {27'd0, error_flags};
      ADDRESS_MBIST_FAIL: read_value = {24'd0, mbist_fail_bits};
      6'h10: read_value = weight_registers[0];
      6'h11: read_value = weight_registers[1];
      6'h12: read_value = weight_registers[2];
      6'h13: read_value = weight_registers[3];
      6'h14: read_value = weight_registers[4];
      6'h15: read_value = weight_registers[5];
      6'h16: read_value = weight_registers[6];
      6'h17: read_value = weight_registers[7];
      default: read_value = 32'd0;
    endcase
  end

endmodule
