// Simulation model of the PLL macro
`timescale 1ns / 1ps

package edec_pll_hooks;
  // Settling time from enable to lock.
  real settle_ns = 1000.0;
  // A testbench writes a nonzero width here to pull lock low for that long once, starting just
  // after the next reference edge. The model sets it back to 0.
  real glitch_ns = 0.0;
  // Stop the output clock during a glitch as well.
  bit glitch_stops_clock = 1'b0;
endpackage

module edec_pll (
  input  logic        ref_clk,
  input  logic        enable,
  input  logic [5:0]  div_r,
  input  logic [11:0] div_f,
  input  logic [2:0]  div_q,
  output logic        clk_out,
  output logic        lock
);

  realtime last_ref_edge = 0.0;
  real     ref_period_ns = 0.0;
  real     elapsed_ns = 0.0;
  logic    settled = 1'b0;
  logic    glitch = 1'b0;
  real     half_period_ns;
  real     width_ns;

  // reference period
  always @(posedge ref_clk) begin
    if (last_ref_edge > 0.0) begin
      ref_period_ns = $realtime - last_ref_edge;
    end
    last_ref_edge = $realtime;
  end

  // settling
  always @(posedge ref_clk or negedge enable) begin
    if (enable !== 1'b1) begin
      elapsed_ns = 0.0;
      settled <= 1'b0;
    end else begin
      elapsed_ns = elapsed_ns + ref_period_ns;
      if (ref_period_ns > 0.0 && elapsed_ns >= edec_pll_hooks::settle_ns) begin
        settled <= 1'b1;
      end
    end
  end

  // lock glitch hook
  always @(posedge ref_clk) begin
    if (edec_pll_hooks::glitch_ns > 0.0) begin
      width_ns = edec_pll_hooks::glitch_ns;
      edec_pll_hooks::glitch_ns = 0.0;
      #0.2;
      glitch = 1'b1;
      #(width_ns);
      glitch = 1'b0;
    end
  end

  assign lock = settled & ~glitch;

  // output clock, f_ref x F / (R x Q)
  initial begin
    clk_out = 1'b0;
    forever begin
      if (enable === 1'b1 && ref_period_ns > 0.0 && div_r != 6'd0 && div_f != 12'd0 && div_q != 3'd0
          && !(glitch && edec_pll_hooks::glitch_stops_clock)) begin
        half_period_ns = ref_period_ns * div_r * div_q / (2.0 * div_f);
        #(half_period_ns);
        clk_out = ~clk_out;
      end else begin
        clk_out = 1'b0;
        @(posedge ref_clk);
      end
    end
  end

endmodule
