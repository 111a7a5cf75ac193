// Scan shift checker
module shift_checker #(
  parameter int CHAINS = 1,
  parameter int PREAMBLE = 8,
  parameter int MAX_EDGES = 16384
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic              test_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // vectors, one line a clk edge of the session
  logic [CHAINS-1:0] stimulus [MAX_EDGES];
  logic [CHAINS-1:0] expected [MAX_EDGES];
  logic [CHAINS-1:0] compared [MAX_EDGES];
  string             folder;
  int                edges;
  int                cycle = 0;
  int                edge_number = 0;
  int                checked [CHAINS];
  int                mismatches [CHAINS];
  int                passed;
  int                failed;

  // Read the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "shift: +vectors=FOLDER is required");
    end
    if (!$value$plusargs("edges=%d", edges) || edges < 1 || edges > MAX_EDGES) begin
      $fatal(1, "shift: +edges=N between 1 and %0d is required", MAX_EDGES);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, edges - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, edges - 1);
    $readmemh({folder, "/compared.hex"}, compared, 0, edges - 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("shift: %0d chains, %0d clk edges from %s", CHAINS, edges, folder);
  end

  // Clear the phase counter, then raise test_mode and scan_en together while clk is low
  always @(negedge clk) begin
    if (!test_mode) begin
      cycle <= cycle + 1;
      if (cycle == PREAMBLE - 1) begin
        test_mode <= 1'b1;
        scan_en <= 1'b1;
        scan_in <= stimulus[0];
      end
    end
  end

  // Check the result of each edge, then drive the input for the next while clk is low
  always @(negedge clk) begin
    if (test_mode && edge_number < edges) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (compared[edge_number][chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[edge_number][chain]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("shift: chain %0d edge %0d: scan_out %b, expected %b", chain, edge_number + 1,
                       scan_out[chain], expected[edge_number][chain]);
            end
          end
        end
      end
      edge_number <= edge_number + 1;
      if (edge_number + 1 < edges) begin
        scan_in <= stimulus[edge_number + 1];
      end
      if ((edge_number + 1) % 256 == 0) begin
        $display("shift: %0d of %0d edges", edge_number + 1, edges);
      end
    end
  end

  // Count the chains that passed, once every edge is checked
  always @(negedge clk) begin
    if (edge_number == edges) begin
      passed = 0;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checked[chain] > 0 && mismatches[chain] == 0) begin
          passed++;
        end else begin
          failed++;
          $display("shift: chain %0d FAIL, %0d of %0d bits wrong", chain, mismatches[chain], checked[chain]);
        end
      end
      $display("shift: %0d passed, %0d failed", passed, failed);
      if (failed > 0) begin
        $fatal(1, "shift: FAIL");
      end
      $finish;
    end
  end

endmodule
