// Staged resets
module reset_control
  import melodica_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  output logic               reset_n,
  output logic [STRIPES-1:0] stripe_reset_n,
  output logic               reset_active,
  output logic               port_enable,
  output logic               gate_force
);

  localparam logic [1:0] FORCE_CYCLES = 2'd2;

  logic               first_stage;
  logic               second_stage;
  logic               top_stage;
  logic [STRIPES-1:0] stripe_stage;
  logic [1:0]         force_count;

  // Stage the pin
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
    top_stage <= second_stage;
    stripe_stage <= {STRIPES{second_stage}};
  end

  // Keep the gates forced on after release
  always_ff @(posedge clk) begin
    if (!top_stage) begin
      force_count <= FORCE_CYCLES;
    end else if (force_count != 2'd0) begin
      force_count <= force_count - 2'd1;
    end
  end

  // Outputs
  assign reset_n = top_stage;
  assign reset_active = ~first_stage | ~second_stage | ~top_stage;
  assign port_enable = rst_n & ~reset_active;
  assign gate_force = reset_active | (force_count != 2'd0);

  // Bypass the stages in test mode, so that a pattern drives the partition resets from the pin
  assign stripe_reset_n = test_mode ? {STRIPES{rst_n}} : stripe_stage;

endmodule
