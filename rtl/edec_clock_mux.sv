// Static test clock mux
module edec_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk
);

  logic select_functional;

  // The kit has no MUX2 cell, so the mux is an AO22 with an inverted select. The select is
  // static in every mode, so the AO22 needs no glitch protection.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_test),
    .A2(select_test),
    .B1(clk_functional),
    .B2(select_functional),
    .Y(clk)
  );

endmodule
