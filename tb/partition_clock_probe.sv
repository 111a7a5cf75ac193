// Clock edge probe for the top-level testbench
//
// The bench binds a copy into every stripe_denoiser instance (AT_PIN = 1), to count the edges at the
// partition's clock pin, and into every integrated clock gate cell of the kit (AT_PIN = 0), to count
// the edges that the top's gate u_gate_stripeS passes. Builds differ in what they keep: the RTL and
// the final netlists keep both, a gate-level run that turns the top's cells into expressions keeps
// only the partitions, and a design flattened whole keeps only the gate cells. A copy finds its
// partition from the digit after "stripe" (at the pin) or "gate_stripe" (at a gate) in its own
// instance path, whatever the build calls the instance, registers with the bench, and reports each
// rising edge. Copies in other clock gates find no such name and stay silent.
`timescale 1ns/1ps

module partition_clock_probe #(
  parameter bit AT_PIN = 1'b1
) (
  input logic clk
);

  int stripe = -1;
  string path;
  string key;

  initial begin
    path = $sformatf("%m");
    key = AT_PIN ? "stripe" : "gate_stripe";
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] >= "0" && path[i + key.len()] <= "3") begin
        stripe = int'(path[i + key.len()]) - int'("0");
      end
    end
    if (stripe >= 0) begin
      melodica_tb.register_partition_probe(stripe, AT_PIN);
    end
  end

  always @(posedge clk) begin
    if (stripe >= 0) begin
      melodica_tb.count_partition_edge(stripe, AT_PIN);
    end
  end

endmodule
