// Scan shift testbench of the gate-level edec
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = 128;
  localparam int REPORTED_MISSES = 4;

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
  logic         clk_core_out;
  logic         rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // The reference clock stays low, because test mode runs both domains on scan_clk.
  edec dut (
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
    .smp_tready(1'b0),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_irq(reg_irq),
    .ref_clk(1'b0),
    .clk_core_out(clk_core_out),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  int length [CHAINS];
  bit inversion [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int longest;

  // Chain k's input stream: a walking one and a walking zero across the chains, alternating bits
  // of opposite phase on odd and even chains, then a pseudo-random tail of its own.
  bit stream [CHAINS][];

  function automatic void make_stream(int chain, int bits);
    logic [15:0] state;
    state = 16'hace1 ^ 16'(chain * 16'h1d35);
    stream[chain] = new[bits];
    for (int index = 0; index < bits; index++) begin
      if (index < 16) begin
        stream[chain][index] = index == chain;
      end else if (index < 32) begin
        stream[chain][index] = index - 16 != chain;
      end else if (index < 64) begin
        stream[chain][index] = 1'((index + chain) % 2);
      end else begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        stream[chain][index] = state[0];
      end
    end
  endfunction

  // chain map
  initial begin
    int chains;
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $error("scan map: +scan_chains=%0d is missing or wrong", CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan map: no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("scan_inversion_%0d=%%d", chain), value) || value < 0 || value > 1) begin
        $error("scan map: no inversion for chain %0d", chain);
        $finish;
      end
      inversion[chain] = 1'(value);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      make_stream(chain, longest + PATTERN_BITS + 1);
  end

  // shift
  initial begin
    int edges;
    int failed;
    bit expected;

    // Reset the flops that are not on a chain, then shift with the reset released.
    repeat (4) @(negedge scan_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge scan_clk);

    // Drive and sample at the falling edge. Chain k's output shows input bit (edges - length[k])
    // once that many rising edges have passed.
    for (edges = 0; edges <= longest + PATTERN_BITS; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          expected = stream[chain][edges - length[chain]] ^ inversion[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] + mismatches[chain] <= REPORTED_MISSES)
              $error("scan chain %0d: scan_out is %b after %0d shifts, %b expected", chain,
                     scan_out[chain], edges, expected);
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (unknowns[chain] + mismatches[chain] <= REPORTED_MISSES)
              $error("scan chain %0d: scan_out is %b after %0d shifts, %b expected (bit %0d)", chain,
                     scan_out[chain], edges, expected, edges - length[chain]);
          end
        end
        scan_in[chain] = stream[chain][edges];
      end
      @(negedge scan_clk);
    end

    // summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: length %0d, inversion %0d, %0d bits checked, %0d mismatches, %0d unknown: %s",
               chain, length[chain], inversion[chain], checked[chain], mismatches[chain], unknowns[chain],
               (mismatches[chain] == 0 && unknowns[chain] == 0) ? "pass" : "FAIL");
      if (mismatches[chain] != 0 || unknowns[chain] != 0)
        failed++;
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, edges);
    end
    $finish;
  end

endmodule
