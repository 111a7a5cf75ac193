// Clock edge probe for the top-level testbench
//
// The bench binds one copy into every stripe_denoiser instance, so that it counts the edges at the
// partition's clock pin in the RTL and in a gate-level netlist alike, whatever the netlist calls the
// instance. A copy finds its partition from the digit after "stripe" in its own instance path, and
// reports each rising edge to the bench.
`timescale 1ns/1ps

module partition_clock_probe (
  input logic clk
);

  int stripe = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "stripe" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        stripe = int'(path[i + 6]) - int'("0");
      end
    end
    if (stripe < 0) begin
      melodica_tb.fail($sformatf("partition clock probe %s names no stripe", path));
    end
  end

  always @(posedge clk) begin
    if (stripe >= 0) begin
      melodica_tb.count_partition_edge(stripe);
    end
  end

endmodule
