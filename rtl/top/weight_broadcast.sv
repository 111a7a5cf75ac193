// Weight broadcast and bank control
module weight_broadcast
  import melodica_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // control command from csr
  input  logic                 control_request,
  input  logic                 control_enable,
  input  logic                 control_apply,
  input  logic                 control_mbist,
  output logic                 control_ack,

  // weight command from csr
  input  logic                 weight_request,
  input  logic [4:0]           weight_word,
  input  logic [255:0]         weight_data,
  output logic                 weight_ack,
  output logic                 weight_pending,

  // bank state
  input  logic                 frame_start,
  output logic                 enable,
  output logic                 active_bank,
  output logic [1:0]           bank_valid,
  output logic                 apply_pending,
  output logic                 frame_bank,
  output logic                 hold,

  // memory BIST
  input  logic                 mbist_busy,
  input  logic                 mbist_finish,
  output logic                 mbist_request,

  // partitions
  input  logic [2*STRIPES-1:0] bank_busy,
  input  logic [STRIPES-1:0]   stripe_clocked,
  input  logic [STRIPES-1:0]   wgt_ack,
  output logic [STRIPES-1:0]   wgt_req,
  output logic [5:0]           wgt_addr,
  output logic [255:0]         wgt_data,
  output logic [STRIPES-1:0]   weight_clock
);

  logic               broadcast_busy;
  logic [STRIPES-1:0] stripe_pending;
  logic               load_bank;
  logic               control_take;
  logic               weight_take;
  logic               apply_take;

  // Take commands only outside a frame start, so that a start sees one consistent bank state
  assign control_take = control_request & ~control_ack & ~frame_start;
  assign weight_take = weight_request & ~weight_ack & ~broadcast_busy & ~frame_start;
  assign apply_take = control_take & control_apply & ~control_mbist & ~mbist_busy;
  assign load_bank = ~active_bank;

  // Control register and command handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_ack <= 1'b0;
      enable <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= 1'b0;
      if (control_take) begin
        control_ack <= 1'b1;
        enable <= control_enable;
        mbist_request <= control_mbist & ~mbist_busy;
      end else if (!control_request) begin
        control_ack <= 1'b0;
      end
    end
  end

  // Bank state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_bank <= 1'b0;
      bank_valid <= 2'b00;
      apply_pending <= 1'b0;
    end else if (mbist_finish) begin
      bank_valid <= 2'b00;
      apply_pending <= 1'b0;
    end else if (frame_start) begin
      if (apply_pending) begin
        active_bank <= load_bank;
        apply_pending <= 1'b0;
      end
    end else if (apply_take) begin
      bank_valid[load_bank] <= 1'b1;
      apply_pending <= 1'b1;
    end else if (weight_take) begin
      bank_valid[load_bank] <= 1'b0;
    end
  end

  // Bank of a frame starting now
  assign frame_bank = apply_pending ? load_bank : active_bank;
  assign hold = ~bank_valid[frame_bank];

  // Hold the word for the partitions
  always_ff @(posedge clk) begin
    if (weight_take) begin
      wgt_addr <= {load_bank, weight_word};
      wgt_data <= weight_data;
    end
  end

  // Broadcast to the four partitions
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      broadcast_busy <= 1'b0;
      stripe_pending <= '0;
      wgt_req <= '0;
      weight_ack <= 1'b0;
    end else begin
      if (weight_take) begin
        broadcast_busy <= 1'b1;
        stripe_pending <= '1;
      end

      // Request each partition once no frame in flight there uses the bank
      for (int stripe = 0; stripe < STRIPES; stripe++) begin
        if (stripe_pending[stripe] && !wgt_req[stripe] && !bank_busy[2*stripe + wgt_addr[5]]) begin
          wgt_req[stripe] <= 1'b1;
        end

        // Count an acknowledge only from an edge that the partition took
        if (wgt_req[stripe] && wgt_ack[stripe] && stripe_clocked[stripe]) begin
          wgt_req[stripe] <= 1'b0;
          stripe_pending[stripe] <= 1'b0;
        end
      end

      // Answer once all four have stored the word
      if (broadcast_busy && stripe_pending == '0) begin
        broadcast_busy <= 1'b0;
        weight_ack <= 1'b1;
      end else if (!weight_request) begin
        weight_ack <= 1'b0;
      end
    end
  end

  // Keep a partition clocked while its request waits
  assign weight_clock = wgt_req;
  assign weight_pending = broadcast_busy | weight_ack;

endmodule
