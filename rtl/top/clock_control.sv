// Partition clock gates and test phases
module clock_control
  import melodica_pkg::*;
(
  input  logic               clk,
  input  logic               aclk,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               reset_n,
  input  logic               gate_force,
  input  logic [STRIPES-1:0] slot_clock,
  input  logic [STRIPES-1:0] weight_clock,
  input  logic [STRIPES-1:0] mbist_clock,
  output logic               top_clock,
  output logic               register_clock,
  output logic [STRIPES-1:0] stripe_clock,
  output logic [STRIPES-1:0] stripe_clocked,
  output logic [STRIPES-1:0] stripe_scan_en,
  output logic [1:0]         beat
);

  logic [1:0]         phase;
  logic [STRIPES-1:0] gate_enable;
  logic [STRIPES-1:0] gate_select;
  logic               top_enable;

  // Count the test phases
  // Non-scan: this counter makes the phases while the chains shift, so it can't sit on a chain.
  always_ff @(posedge clk) begin
    if (!test_mode) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Count beats of four on the top clock
  always_ff @(posedge top_clock) begin
    if (!reset_n) begin
      beat <= 2'd0;
    end else begin
      beat <= beat + 2'd1;
    end
  end

  // Register the gate enables at the leaf level
  // Non-scan: in shift these flops keep the func state out of the gates, and pattern data in them
  // would switch partitions in the wrong phase. They change only on the last beat of four, so a
  // partition always takes edges in groups of four.
  for (genvar stripe = 0; stripe < STRIPES; stripe++) begin : gen_enable
    always_ff @(posedge clk) begin
      if (gate_force) begin
        gate_enable[stripe] <= 1'b1;
      end else if (beat == 2'd3) begin
        gate_enable[stripe] <= slot_clock[stripe] | weight_clock[stripe] | mbist_clock[stripe];
      end
    end

    // Decode the phase in test mode
    assign gate_select[stripe] = test_mode ? (phase == stripe) : gate_enable[stripe];

    // Retime scan enable in the partition's own phase
    // Non-scan: it must sample the pin while the chains shift.
    always_ff @(posedge clk) begin
      if (!test_mode) begin
        stripe_scan_en[stripe] <= 1'b0;
      end else if (phase == stripe) begin
        stripe_scan_en[stripe] <= scan_en;
      end
    end
  end

  // Record which partitions took the last edge
  always_ff @(posedge top_clock) begin
    stripe_clocked <= gate_enable;
  end

  // Partition gates
  clock_gate u_gate_stripe0 (
    .clk(clk),
    .enable(gate_select[0]),
    .test_enable(1'b0),
    .gated_clk(stripe_clock[0])
  );

  clock_gate u_gate_stripe1 (
    .clk(clk),
    .enable(gate_select[1]),
    .test_enable(1'b0),
    .gated_clk(stripe_clock[1])
  );

  clock_gate u_gate_stripe2 (
    .clk(clk),
    .enable(gate_select[2]),
    .test_enable(1'b0),
    .gated_clk(stripe_clock[2])
  );

  clock_gate u_gate_stripe3 (
    .clk(clk),
    .enable(gate_select[3]),
    .test_enable(1'b0),
    .gated_clk(stripe_clock[3])
  );

  // Top gate, on in func and phase 0 in test mode
  assign top_enable = ~test_mode | (phase == 2'd0);

  clock_gate u_gate_top (
    .clk(clk),
    .enable(top_enable),
    .test_enable(1'b0),
    .gated_clk(top_clock)
  );

  // Replace aclk by phase 0 in test mode
  clock_mux u_register_clock_mux (
    .select(test_mode),
    .clk0(aclk),
    .clk1(top_clock),
    .clk_out(register_clock)
  );

endmodule
