// Static test reset mux
module edec_reset_mux (
  input  logic reset_functional,
  input  logic reset_test,
  input  logic select_test,
  output logic reset
);

  logic select_functional;

  // Kept as cells, so that case analysis on the select cuts the test path cleanly. Merged into
  // the logic behind it, the reset pin reached the registers past its synchronizer.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(reset_test),
    .A2(select_test),
    .B1(reset_functional),
    .B2(select_functional),
    .Y(reset)
  );

endmodule
