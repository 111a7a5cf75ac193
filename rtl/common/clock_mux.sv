// Static clock multiplexer
module clock_mux (
  input  logic select,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  logic select_n;

  // Build the mux from kit cells, because the kit has no mux cell
  INVx2_ASAP7_75t_R u_select_inverter (
    .Y(select_n),
    .A(select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y(clk_out),
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select)
  );

endmodule
