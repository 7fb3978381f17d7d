// Integrated clock gate with scan enable, held open in reset
module edec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_enable,
  output logic gated_clk
);

  logic open;

  // The reset joins the enable in a kit cell at the gate, so that no unknown in the enable's logic
  // can close the gate while the registers behind it wait for their synchronous reset.
  OR2x2_ASAP7_75t_R u_reset_or (
    .A(enable),
    .B(reset),
    .Y(open)
  );

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(scan_enable),
    .GCLK(gated_clk)
  );

endmodule
