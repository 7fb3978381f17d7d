// Top-level smoke test of clocking, resets and the register path
`timescale 1ns / 1ps

module tb_top_smoke;
  import edec_pkg::*;

  localparam int unsigned LANES = 3;

  logic [127:0] cs_tdata = '0;
  logic [15:0]  cs_tkeep = '0;
  logic         cs_tlast = 1'b0;
  logic [1:0]   cs_tdest = '0;
  logic         cs_tuser = 1'b0;
  logic         cs_tvalid = 1'b0;
  logic         cs_tready;
  logic [3:0]   cs_req;
  logic [127:0] smp_tdata;
  logic [15:0]  smp_tkeep;
  logic         smp_tlast;
  logic [39:0]  smp_tuser;
  logic         smp_tvalid;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         reg_irq;
  logic         ref_clk = 1'b0;
  logic         clk_core_out;
  logic         rst_n = 1'b1;
  logic [15:0]  scan_out;

  int errors = 0;
  bit inject_fault;

  always #13.02 ref_clk = ~ref_clk;

  edec #(
    .LANES(LANES)
  ) dut (
    .cs_tdata(cs_tdata),
    .cs_tkeep(cs_tkeep),
    .cs_tlast(cs_tlast),
    .cs_tdest(cs_tdest),
    .cs_tuser(cs_tuser),
    .cs_tvalid(cs_tvalid),
    .cs_tready(cs_tready),
    .cs_req(cs_req),
    .smp_tdata(smp_tdata),
    .smp_tkeep(smp_tkeep),
    .smp_tlast(smp_tlast),
    .smp_tuser(smp_tuser),
    .smp_tvalid(smp_tvalid),
    .smp_tready(1'b1),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_irq(reg_irq),
    .ref_clk(ref_clk),
    .clk_core_out(clk_core_out),
    .rst_n(rst_n),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  task automatic check(input bit condition, input string message);
    if (!condition || (inject_fault && message == "ID")) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(posedge ref_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(negedge ref_clk);
    end while (!reg_ack);
    rdata = reg_rdata;
    @(posedge ref_clk);
    #1;
    reg_req = 1'b0;
  endtask

  function automatic bit quiet_ports();
    return cs_tready === 1'b0 && cs_req === 4'd0 && smp_tvalid === 1'b0;
  endfunction

  initial begin
    logic [31:0] value;
    inject_fault = $test$plusargs("inject_fault");

    // The reset falls after time 0 so that every simulator sees its edge.
    #1;
    rst_n = 1'b0;
    edec_pll_hooks::settle_ns = 1500.0;

    #200;
    check(quiet_ports() && reg_ack === 1'b0 && reg_irq === 1'b0, "ports quiet in reset");
    rst_n = 1'b1;

    // bring-up as firmware does it
    access(1'b0, REG_ID, 0, value);
    check(value == ID_VALUE, "ID");
    access(1'b1, REG_CTRL, 32'h3, value);
    do begin
      access(1'b0, REG_STATUS, 0, value);
    end while (!value[0]);
    check(quiet_ports(), "ports quiet while the core reset bit is set");
    access(1'b1, REG_CTRL, 32'h2, value);
    do begin
      access(1'b0, REG_STATUS, 0, value);
    end while (value[2]);
    @(posedge clk_core_out);
    #0.1;
    check(cs_tready === 1'b1 && cs_req === 4'((1 << LANES) - 1) && smp_tvalid === 1'b0, $sformatf("core released (cs_tready %b, cs_req %b, smp_tvalid %b)", cs_tready, cs_req, smp_tvalid));
    access(1'b0, REG_CORE_STATE, 0, value);
    check(value == 32'd0, "CORE_STATE idle");
    access(1'b0, REG_STATUS, 0, value);
    check(value[7:0] == 8'h01, "STATUS after bring-up");

    // core reset bit alone
    access(1'b1, REG_CTRL, 32'h3, value);
    repeat (4) @(posedge clk_core_out);
    check(quiet_ports(), "ports quiet after the core reset bit");
    access(1'b0, REG_CORE_SAMPLES, 0, value);
    access(1'b0, REG_STATUS, 0, value);
    check(value[7:0] == 8'h45, "core read in core reset gives access_error");
    access(1'b1, REG_STATUS, 32'h40, value);
    access(1'b1, REG_CTRL, 32'h2, value);
    do begin
      access(1'b0, REG_STATUS, 0, value);
    end while (value[2]);
    access(1'b0, REG_CORE_SAMPLES, 0, value);
    check(value == 32'd0, "core read in the first access after the core reset");

    // a short lock glitch holds the core in reset until firmware clears lock_lost
    access(1'b1, REG_IRQ_ENABLE, 32'h02, value);
    edec_pll_hooks::glitch_ns = 5.0;
    repeat (2) @(posedge ref_clk);
    #1;
    check(quiet_ports(), "ports quiet after a lock glitch");
    repeat (4) @(posedge ref_clk);
    check(reg_irq === 1'b1, "interrupt for lock_lost");
    access(1'b0, REG_STATUS, 0, value);
    check(value[7:0] == 8'h07, "STATUS after a lock glitch");
    access(1'b1, REG_STATUS, 32'h02, value);
    do begin
      access(1'b0, REG_STATUS, 0, value);
    end while (value[2]);
    @(posedge clk_core_out);
    #0.1;
    check(cs_tready === 1'b1 && reg_irq === 1'b0, "core back after lock_lost is cleared");

    // rst_n alone
    rst_n = 1'b0;
    #1;
    check(quiet_ports() && reg_ack === 1'b0, "ports quiet at once on rst_n");
    #100;
    rst_n = 1'b1;
    access(1'b0, REG_CTRL, 0, value);
    check(value == 32'h1, "CTRL back to its reset value");

    if (errors == 0) begin
      $display("tb_top_smoke PASS");
    end else begin
      $error("tb_top_smoke FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
