// Single-port SRAM 256x64, read data one cycle after ce, clocked only in cycles with an access
module edec_sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        clock_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // clock_enable comes from flops of the unit and covers every cycle with ce
  edec_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .reset(reset),
    .scan_enable(scan_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

  // An access in a cycle with the gate shut would be lost.
  gate_open_on_access: assert property (@(posedge clk) ce |-> clock_enable || reset)
    else $error("edec_sram_256x64: access with the clock gate shut");

endmodule
