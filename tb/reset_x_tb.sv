// Four-state check of edec's control outputs through reset, PLL lock and core reset release
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real REF_PERIOD_NS = 26.04;
  localparam int RESET_CYCLES = 16;
  localparam int ACK_TIMEOUT_CYCLES = 64;
  localparam real LOCK_TIMEOUT_NS = 3000.0;
  localparam real CLOCK_WINDOW_NS = 50.0;
  localparam real CORE_POINTS_NS [5] = '{0.0, 200.0, 500.0, 1000.0, 2500.0};
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [31:0] CTRL_CORE_RESET = 32'h1;
  localparam logic [31:0] CTRL_PLL_ENABLE = 32'h2;

  // We take as control outputs the ones a neighbour acts on without a qualifier (flow control,
  // requests, valid, acknowledge, interrupt, clock). smp_tlast is taken too, so that a sink that
  // registers it without smp_tvalid never holds X. Data buses are read only when qualified.
  localparam int OUTPUTS = 10;
  localparam int CLOCK_OUT = 9;
  localparam int TLAST_OUT = 6;
  string name [OUTPUTS] = '{"cs_tready", "cs_req[0]", "cs_req[1]", "cs_req[2]", "cs_req[3]",
                            "smp_tvalid", "smp_tlast", "reg_ack", "reg_irq", "clk_core_out"};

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
  logic         rst_n = 1'b0;
  logic [15:0]  scan_out;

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

  always #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;

  logic [OUTPUTS-1:0] outputs;
  assign outputs = {clk_core_out, reg_irq, reg_ack, smp_tlast, smp_tvalid, cs_req[3], cs_req[2], cs_req[1],
                    cs_req[0], cs_tready};

  // Outputs expected known from now on; smp_tlast joins once the core clock has run in reset.
  logic [OUTPUTS-1:0] watched = '0;
  int points [OUTPUTS];
  int misses [OUTPUTS];
  int samples [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int clock_edges;
  int sequence_errors;
  realtime release_time;
  bit clock_expected;

  always @(posedge clk_core_out)
    clock_edges++;

  // Every reference edge between the check points.
  always @(negedge ref_clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watched[index]) begin
        samples[index]++;
        if ($isunknown(outputs[index])) begin
          unknown_samples[index]++;
          if (unknown_samples[index] == 1)
            $error("reset-x: %s is %b at %0.1f ns", name[index], outputs[index], $realtime);
        end
      end
    end
  end

  task automatic check_point(string label);
    int edges_before;
    edges_before = clock_edges;
    #(CLOCK_WINDOW_NS);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watched[index]) begin
        points[index]++;
        if ($isunknown(outputs[index]) || (index == CLOCK_OUT && clock_expected && clock_edges == edges_before)) begin
          misses[index]++;
          $error("reset-x: %s is %b at check point '%s'%s", name[index], outputs[index], label,
                 index == CLOCK_OUT && clock_expected ? $sformatf(", %0d edges in %0.0f ns",
                 clock_edges - edges_before, CLOCK_WINDOW_NS) : "");
        end
      end
    end
    $display("reset-x: check point '%s' at %0.1f ns, %0d core clock edges in the %0.0f ns before",
             label, $realtime, clock_edges - edges_before, CLOCK_WINDOW_NS);
  endtask

  task automatic access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    @(negedge ref_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    rdata = 'x;
    for (cycles = 0; cycles < ACK_TIMEOUT_CYCLES; cycles++) begin
      @(negedge ref_clk);
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (cycles == ACK_TIMEOUT_CYCLES) begin
      sequence_errors++;
      $error("reset-x: no reg_ack for %s of 0x%02h", write ? "write" : "read", addr);
    end
  endtask

  initial begin
    logic [31:0] status;
    realtime lock_wait_start;
    realtime core_release_time;
    int failed;

    // reset
    repeat (2) @(negedge ref_clk);
    watched = '1;
    watched[TLAST_OUT] = 1'b0;
    repeat (RESET_CYCLES - 2) @(negedge ref_clk);
    check_point("rst_n low");
    rst_n = 1'b1;
    release_time = $realtime;
    check_point("rst_n released");

    // PLL on with the core still in reset, then wait for lock
    access(1'b1, CTRL, CTRL_CORE_RESET | CTRL_PLL_ENABLE, status);
    clock_expected = 1'b1;
    check_point("PLL enabled");
    lock_wait_start = $realtime;
    status = '0;
    while (status[0] !== 1'b1 && $realtime - lock_wait_start < LOCK_TIMEOUT_NS)
      access(1'b0, STATUS, '0, status);
    if (status[0] !== 1'b1) begin
      sequence_errors++;
      $error("reset-x: no lock in STATUS after %0.0f ns", LOCK_TIMEOUT_NS);
    end
    watched[TLAST_OUT] = 1'b1;
    check_point("locked, core in reset");

    // core reset released
    access(1'b1, CTRL, CTRL_PLL_ENABLE, status);
    core_release_time = $realtime;
    foreach (CORE_POINTS_NS[point]) begin
      #(core_release_time + CORE_POINTS_NS[point] - $realtime);
      check_point($sformatf("core out of reset %0.0f ns", CORE_POINTS_NS[point]));
    end

    // The core must really have left reset for the last points to count.
    access(1'b0, STATUS, '0, status);
    if (status[2] !== 1'b0) begin
      sequence_errors++;
      $error("reset-x: STATUS is %h, the core is still in reset", status);
    end

    // summary
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset-x %s: %0d check points, %0d unknown; %0d reference-edge samples, %0d unknown: %s",
               name[index], points[index], misses[index], samples[index], unknown_samples[index],
               (misses[index] == 0 && unknown_samples[index] == 0) ? "pass" : "FAIL");
      if (misses[index] != 0 || unknown_samples[index] != 0)
        failed++;
    end
    if (failed != 0 || sequence_errors != 0)
      $error("RESET X FAIL: %0d of %0d control outputs, %0d sequence errors", failed, OUTPUTS, sequence_errors);
    else
      $display("RESET X PASS: %0d control outputs known through %0.1f us after rst_n release", OUTPUTS,
               ($realtime - release_time) / 1000.0);
    $finish;
  end

endmodule
