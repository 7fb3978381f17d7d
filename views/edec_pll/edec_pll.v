// Black-box netlist of the PLL macro
module edec_pll (
  ref_clk,
  enable,
  div_r,
  div_f,
  div_q,
  clk_out,
  lock
);
  input ref_clk;
  input enable;
  input [5:0] div_r;
  input [11:0] div_f;
  input [2:0] div_q;
  output clk_out;
  output lock;
endmodule
