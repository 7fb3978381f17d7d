// Unit testbench of clocking, resets and the PLL model
`timescale 1ns / 1ps

module tb_clocking;

  localparam int unsigned COPIES = 7;

  logic ref_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b1;
  logic core_reset_request = 1'b1;
  logic pll_enable = 1'b0;
  logic [5:0] pll_div_r = 6'd48;
  logic [11:0] pll_div_f = 12'd2125;
  logic [2:0] pll_div_q = 3'd2;
  logic lock_lost_clear = 1'b0;

  logic clk_core;
  logic clk_reg;
  logic rst_reg;
  logic [COPIES-1:0] rst_core;
  logic rst_core_power;
  logic lock_status;
  logic lock_lost_status;
  logic core_in_reset_status;

  int errors = 0;
  bit inject_fault;

  always #13.02 ref_clk = ~ref_clk;
  always #5 scan_clk = ~scan_clk;

  edec_clocking #(
    .COPIES(COPIES)
  ) dut (
    .ref_clk(ref_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .core_reset_request(core_reset_request),
    .pll_enable(pll_enable),
    .pll_div_r(pll_div_r),
    .pll_div_f(pll_div_f),
    .pll_div_q(pll_div_q),
    .lock_lost_clear(lock_lost_clear),
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_reg(rst_reg),
    .rst_core(rst_core),
    .rst_core_power(rst_core_power),
    .lock_status(lock_status),
    .lock_lost_status(lock_lost_status),
    .core_in_reset_status(core_in_reset_status)
  );

  task automatic check(input bit condition, input string message);
    if (!condition || (inject_fault && message == "core clock period")) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Every copy of the core reset changes on the same edge.
  always @(rst_core) begin
    #0.01;
    if (rst_core != '0 && rst_core != '1) begin
      $error("core reset copies disagree: %b", rst_core);
      errors++;
    end
  end

  task automatic core_period(output real period);
    realtime first;
    @(posedge clk_core);
    first = $realtime;
    repeat (100) @(posedge clk_core);
    period = ($realtime - first) / 100.0;
  endtask

  initial begin
    real period;
    inject_fault = $test$plusargs("inject_fault");

    // The reset falls after time 0 so that every simulator sees its edge.
    #1;
    rst_n = 1'b0;
    edec_pll_hooks::settle_ns = 2000.0;

    // power-on reset
    #100;
    check(rst_reg && rst_core == '1 && rst_core_power && core_in_reset_status, "reset at power-on");
    rst_n = 1'b1;
    repeat (3) @(posedge ref_clk);
    #1;
    check(!rst_reg, "reference reset released");
    check(rst_core == '1 && core_in_reset_status, "core held in reset without a clock");

    // PLL bring-up
    @(posedge clk_reg);
    pll_enable <= 1'b1;
    #500;
    check(!lock_status, "no lock before settling");
    core_period(period);
    check(period > 1.170 && period < 1.182, "core clock period");
    $display("core clock period %.4f ns", period);
    check(!rst_core_power, "core power reset released once the clock runs");
    wait (lock_status);
    $display("lock at %.0f ns", $realtime);
    check(rst_core == '1, "core reset held by the core-reset bit");

    // release the core
    @(posedge clk_reg);
    core_reset_request <= 1'b0;
    repeat (2) @(posedge ref_clk);
    #1;
    check(rst_core == '0, "core reset released");
    repeat (2) @(posedge ref_clk);
    #1;
    check(!core_in_reset_status, "core_in_reset cleared");

    // core-reset bit alone: asserted at once, released on a core clock edge
    @(posedge clk_reg);
    core_reset_request <= 1'b1;
    #0.5;
    check(rst_core == '1, "core reset asserted at once by the bit");
    repeat (3) @(posedge ref_clk);
    #1;
    check(core_in_reset_status, "core_in_reset after the bit");
    @(posedge clk_reg);
    core_reset_request <= 1'b0;
    @(negedge rst_core[0]);
    check(clk_core === 1'b1, "core reset released on a clock edge");
    repeat (4) @(posedge ref_clk);
    #1;
    check(rst_core == '0 && !core_in_reset_status, "core back after the bit");

    // a lock glitch shorter than a reference cycle
    edec_pll_hooks::glitch_ns = 4.0;
    @(posedge ref_clk);
    #6;
    check(rst_core == '1, "core reset asserted at once by a lock glitch");
    repeat (4) @(posedge ref_clk);
    #1;
    check(lock_status && lock_lost_status && core_in_reset_status, "lock lost reported");
    repeat (10) @(posedge ref_clk);
    check(rst_core == '1, "core held in reset until lock_lost is cleared");
    @(posedge clk_reg);
    lock_lost_clear <= 1'b1;
    @(posedge clk_reg);
    lock_lost_clear <= 1'b0;
    #1;
    check(!lock_lost_status, "lock_lost clears in the next cycle");
    repeat (4) @(posedge ref_clk);
    #1;
    check(rst_core == '0 && !core_in_reset_status, "core back after the lock glitch");

    // a glitch that also stops the clock
    edec_pll_hooks::glitch_stops_clock = 1'b1;
    edec_pll_hooks::glitch_ns = 60.0;
    @(posedge ref_clk);
    #2;
    check(rst_core == '1, "core reset asserted with the clock stopped");
    repeat (6) @(posedge ref_clk);
    @(posedge clk_reg);
    lock_lost_clear <= 1'b1;
    @(posedge clk_reg);
    lock_lost_clear <= 1'b0;
    repeat (4) @(posedge ref_clk);
    #1;
    check(rst_core == '0, "core back after a stopped clock");

    // core reset and PLL off in one write: the reset must not wait on the clock it stops
    @(posedge clk_reg);
    core_reset_request <= 1'b1;
    pll_enable <= 1'b0;
    #0.5;
    check(rst_core == '1, "core reset asserted by the write that stops the clock");
    repeat (6) @(posedge ref_clk);
    #1;
    check(!lock_status && !lock_lost_status, "PLL off without lock_lost");
    check(rst_core == '1 && core_in_reset_status, "core held in reset with the PLL off");

    // test mode: both domains on scan_clk, resets from rst_n, PLL held off. The tester changes
    // test_mode only with rst_n low.
    rst_n = 1'b0;
    @(posedge ref_clk);
    test_mode = 1'b1;
    pll_enable <= 1'b1;
    @(posedge ref_clk);
    rst_n = 1'b1;
    #1;
    check(rst_core == '0 && !rst_reg, "test mode resets follow rst_n");
    @(posedge scan_clk);
    #0.5;
    check(clk_core === 1'b1 && clk_reg === 1'b1, "test clocks follow scan_clk");
    rst_n = 1'b0;
    #1;
    check(rst_core == '1 && rst_reg && rst_core_power, "test mode resets from rst_n");
    rst_n = 1'b1;
    #3000;
    check(!lock_status, "PLL held off in test mode");
    rst_n = 1'b0;
    @(posedge ref_clk);
    test_mode = 1'b0;
    pll_enable <= 1'b0;
    @(posedge ref_clk);
    rst_n = 1'b1;

    // rst_n in mid-operation resets both domains at once
    #200;
    rst_n = 1'b0;
    #1;
    check(rst_reg && rst_core == '1 && core_in_reset_status, "rst_n resets both domains");
    rst_n = 1'b1;

    #100;
    if (errors == 0) begin
      $display("tb_clocking PASS");
    end else begin
      $error("tb_clocking FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
