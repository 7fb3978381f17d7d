// Clock and reset generation of the entropy decoder
//
// The PLL makes the core clock and two static test muxes put both domains on scan_clk in test
// mode. The reference domain resets from rst_n. The core resets from rst_n, the core-reset bit
// and the sticky lock-lost flag, which all assert it at once, through one synchronizer with a
// last stage for each port group. In test mode lock and the core-reset bit are ignored and the
// PLL is held off.
module edec_clocking #(
  parameter int unsigned COPIES = 7
) (
  input  logic              ref_clk,
  input  logic              scan_clk,
  input  logic              test_mode,
  input  logic              rst_n,

  input  logic              core_reset_request,
  input  logic              pll_enable,
  input  logic [5:0]        pll_div_r,
  input  logic [11:0]       pll_div_f,
  input  logic [2:0]        pll_div_q,
  input  logic              lock_lost_clear,

  output logic              clk_core,
  output logic              clk_reg,
  output logic              rst_reg,
  output logic [COPIES-1:0] rst_core,
  output logic              rst_core_power,
  output logic              lock_status,
  output logic              lock_lost_status,
  output logic              core_in_reset_status
);

  logic       pll_clk;
  logic       pll_lock;
  logic       pll_enable_pin;
  logic [5:0] div_r_pin;
  logic [11:0] div_f_pin;
  logic [2:0] div_q_pin;

  logic       reset_pin;
  logic       lock_sync;
  logic       lock_armed;
  logic       lock_drop;
  logic       lock_lost;
  logic       lock_lost_sync;
  logic       core_reset_async;

  assign reset_pin = ~rst_n;

  // test_mode turns the clock muxes and also stops the PLL, and the two ways can race to a pulse
  // on the core clock. The tester changes it only with rst_n low, where every register either is
  // held in reset or takes its reset value on such a pulse.
  test_mode_static: assert property (@(posedge ref_clk) rst_n |-> $stable(test_mode))
    else $error("test_mode changed outside reset");

  // test clock muxes
  edec_clock_mux u_core_clock_mux (
    .clk_functional(pll_clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk(clk_core)
  );

  edec_clock_mux u_reg_clock_mux (
    .clk_functional(ref_clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk(clk_reg)
  );

  // PLL pins held at reset values in test mode
  assign pll_enable_pin = pll_enable & ~test_mode;
  assign div_r_pin = test_mode ? 6'd48 : pll_div_r;
  assign div_f_pin = test_mode ? 12'd2125 : pll_div_f;
  assign div_q_pin = test_mode ? 3'd2 : pll_div_q;

  edec_pll u_pll (
    .ref_clk(ref_clk),
    .enable(pll_enable_pin),
    .div_r(div_r_pin),
    .div_f(div_f_pin),
    .div_q(div_q_pin),
    .clk_out(pll_clk),
    .lock(pll_lock)
  );

  // reference domain reset
  edec_reset_sync #(
    .COPIES(1)
  ) u_reg_reset_sync (
    .clk(clk_reg),
    .arst(reset_pin),
    .test_mode(test_mode),
    .test_rst(reset_pin),
    .rst(rst_reg)
  );

  // lock status
  edec_sync2 u_lock_sync (
    .clk(clk_reg),
    .arst(reset_pin),
    .d(pll_lock),
    .q(lock_sync)
  );

  assign lock_status = lock_sync;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      lock_armed <= 1'b0;
    end else begin
      lock_armed <= pll_enable & (lock_armed | lock_sync);
    end
  end

  // The flag is set asynchronously so that a lock glitch shorter than a reference cycle still
  // holds the core in reset. The set input is the AND of two flops and lock, and lock can only
  // fall after pll_enable does when firmware turns the PLL off, so it cannot pulse falsely.
  assign lock_drop = lock_armed & pll_enable & ~pll_lock & ~test_mode;

  always_ff @(posedge clk_reg or posedge lock_drop) begin
    if (lock_drop) begin
      lock_lost <= 1'b1;
    end else if (rst_reg | lock_lost_clear) begin
      lock_lost <= 1'b0;
    end
  end

  edec_sync2 u_lock_lost_sync (
    .clk(clk_reg),
    .arst(reset_pin),
    .d(lock_lost),
    .q(lock_lost_sync)
  );

  // The AND keeps an asynchronous set away from the status read until it is synchronized,
  // while a clear by firmware shows in the next cycle.
  assign lock_lost_status = lock_lost & lock_lost_sync;

  // core reset
  // The core-reset bit asserts the reset straight from its flop, like lock_lost. The write that
  // sets it may also turn the PLL off, and a synchronizer on clk_core would then never pass it.
  assign core_reset_async = test_mode ? reset_pin : (reset_pin | lock_lost | core_reset_request);

  edec_reset_sync #(
    .COPIES(COPIES)
  ) u_core_reset_sync (
    .clk(clk_core),
    .arst(core_reset_async),
    .test_mode(test_mode),
    .test_rst(reset_pin),
    .rst(rst_core)
  );

  // Core-domain reset from rst_n alone, for the toggles of the crossings
  edec_reset_sync #(
    .COPIES(1)
  ) u_core_power_reset_sync (
    .clk(clk_core),
    .arst(reset_pin),
    .test_mode(test_mode),
    .test_rst(reset_pin),
    .rst(rst_core_power)
  );

  edec_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_core_in_reset_sync (
    .clk(clk_reg),
    .arst(reset_pin),
    .d(rst_core[0]),
    .q(core_in_reset_status)
  );

endmodule
