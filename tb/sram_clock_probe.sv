// Row buffer clock probe for the top-level testbench
//
// The bench binds a copy into every fakeram7_256x256 macro, the model of the top's four row buffers,
// to count the edges at the macro's clock pin, which its SRAM wrapper's clock gate drives. A copy
// finds its buffer from the digit after "input_buffer" (buffers 0 and 1) or "output_buffer"
// (buffers 2 and 3) in its own instance path, whatever the build calls the instance, registers with
// the bench, and reports each rising edge.
`timescale 1ns/1ps

module sram_clock_probe (
  input logic clk
);

  int buffer = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 12 < path.len(); i++) begin
      if (path.substr(i, i + 11) == "input_buffer" && path[i + 12] >= "0" && path[i + 12] <= "1") begin
        buffer = int'(path[i + 12]) - int'("0");
      end
    end
    for (int i = 0; i + 13 < path.len(); i++) begin
      if (path.substr(i, i + 12) == "output_buffer" && path[i + 13] >= "0" && path[i + 13] <= "1") begin
        buffer = 2 + int'(path[i + 13]) - int'("0");
      end
    end
    if (buffer >= 0) begin
      melodica_tb.register_buffer_probe(buffer);
    end
  end

  always @(posedge clk) begin
    if (buffer >= 0) begin
      melodica_tb.count_buffer_edge(buffer);
    end
  end

endmodule
