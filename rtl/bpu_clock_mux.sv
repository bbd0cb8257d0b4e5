// Static clock mux

module bpu_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Build from kit cells because the library has no clock mux. The select is static in every mode.
  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_1),
    .A2(select),
    .B1(clk_0),
    .B2(select_n),
    .Y(clk_out)
  );

endmodule
