// Top-level testbench of the entropy decoder
`timescale 1ns / 1ps

module edec_tb;
  import edec_pkg::*;
  import edec_tb_pkg::*;

  localparam real REF_PERIOD_NS = 26.04;
  localparam real CORE_MHZ = 850.0;
  localparam int MODE_IN_ORDER = 0;
  localparam int MODE_REQUEST = 1;

  // STATUS bits
  localparam int ST_LOCK = 0;
  localparam int ST_LOCK_LOST = 1;
  localparam int ST_CORE_IN_RESET = 2;
  localparam int ST_PASS_BUSY = 3;
  localparam int ST_PASS_DONE = 4;
  localparam int ST_FLAG_PENDING = 5;
  localparam int ST_ACCESS_ERROR = 6;
  localparam int ST_FLAG_OVERFLOW = 7;
  localparam logic [31:0] STATUS_CLEAR = 32'h0000_00d2;

  localparam logic [31:0] CTRL_CORE_RESET = 32'h1;
  localparam logic [31:0] CTRL_PLL_ENABLE = 32'h2;
  localparam logic [31:0] PLL_DIV_850 = {5'd0, 3'd2, 4'd0, 12'd2125, 2'd0, 6'd48};

  // ports
  logic [127:0] cs_tdata;
  logic [15:0] cs_tkeep;
  logic cs_tlast;
  logic [1:0] cs_tdest;
  logic cs_tuser;
  logic cs_tvalid;
  logic cs_tready;
  logic [3:0] cs_req;
  logic [127:0] smp_tdata;
  logic [15:0] smp_tkeep;
  logic smp_tlast;
  logic [39:0] smp_tuser;
  logic smp_tvalid;
  logic smp_tready;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic reg_irq;
  logic ref_clk;
  logic clk_core_out;
  logic rst_n = 1'b1;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // bench state
  logic core_reset_window;
  real ref_period_ns;
  string test_name;
  longint core_cycles;
  int flags_seen_count;
  logic [31:0] flags_seen [MAX_FLAGS];
  bit flag_poll_on;
  bit flag_poll_active;
  longint pass_start_cycle;
  bit loop_watch;

  // clocks
  initial begin
    real period;
    ref_period_ns = REF_PERIOD_NS;
    if ($value$plusargs("period_ns=%f", period) && period > 20.0 && period < 30.0)
      ref_period_ns = period;
    ref_clk = 1'b0;
    forever #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
  end

  always @(posedge clk_core_out)
    core_cycles <= core_cycles + 1;

  // In test mode the register file runs on scan_clk, and so does the register master.
  logic register_clock;
  real scan_period_ns;

  assign register_clock = test_mode ? scan_clk : ref_clk;

  initial begin
    scan_period_ns = 10.0;
    scan_clk = 1'b0;
    wait (test_mode === 1'b1);
    forever #(scan_period_ns / 2.0) scan_clk = ~scan_clk;
  end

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
    .smp_tready(smp_tready),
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
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  edec_tb_reg_master u_reg (
    .clk(register_clock),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

  edec_tb_cs_driver u_cs (
    .clk(clk_core_out),
    .cs_tdata(cs_tdata),
    .cs_tkeep(cs_tkeep),
    .cs_tlast(cs_tlast),
    .cs_tdest(cs_tdest),
    .cs_tuser(cs_tuser),
    .cs_tvalid(cs_tvalid),
    .cs_tready(cs_tready),
    .cs_req(cs_req)
  );

  edec_tb_smp_monitor u_smp (
    .clk(clk_core_out),
    .in_reset(!rst_n || core_reset_window),
    .smp_tdata(smp_tdata),
    .smp_tkeep(smp_tkeep),
    .smp_tlast(smp_tlast),
    .smp_tuser(smp_tuser),
    .smp_tvalid(smp_tvalid),
    .smp_tready(smp_tready)
  );

  edec_tb_checks u_checks (
    .ref_clk(register_clock),
    .clk_core_out(clk_core_out),
    .rst_n(rst_n),
    .core_reset_window(core_reset_window),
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
    .smp_tready(smp_tready),
    .reg_req(reg_req),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_irq(reg_irq)
  );

  // register reads with a check
  task automatic read_expect(string what, logic [7:0] addr, logic [31:0] mask, logic [31:0] wanted);
    logic [31:0] data;
    u_reg.read(addr, data);
    expect_equal(what, 64'(data & mask), 64'(wanted & mask));
  endtask

  // Polls a STATUS bit until it reads the wanted value; false after the given number of reads.
  task automatic wait_status(int bit_index, logic value, int reads, output bit reached);
    logic [31:0] status;
    reached = 0;
    for (int i = 0; i < reads && !reached; i++) begin
      u_reg.read(REG_STATUS, status);
      if (status[bit_index] == value)
        reached = 1;
    end
  endtask

  task automatic end_run();
    u_cs.abort();
    if (error_count == 0 && check_count > 0) begin
      $display("checks: %0d, failures: 0", check_count);
      $display("BENCH PASS");
    end else begin
      if (check_count == 0)
        fail("the run checked nothing");
      $display("checks: %0d, failures: %0d", check_count, error_count);
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  // the power-up sequence of the firmware
  task automatic bring_up();
    bit reached;
    u_reg.write(REG_PLL_DIV, PLL_DIV_850);
    u_reg.write(REG_CTRL, CTRL_PLL_ENABLE | CTRL_CORE_RESET);
    wait_status(ST_LOCK, 1'b1, 4000, reached);
    if (!reached) begin
      fail("STATUS.lock did not rise after the PLL was enabled");
      end_run();
    end
    u_reg.write(REG_STATUS, STATUS_CLEAR);
    release_core();
  endtask

  task automatic release_core();
    bit reached;
    logic [31:0] status;
    core_reset_window = 1'b0;
    u_reg.write(REG_CTRL, CTRL_PLL_ENABLE);
    wait_status(ST_CORE_IN_RESET, 1'b0, 64, reached);
    if (!reached) begin
      fail("STATUS.core_in_reset stayed 1 after the core reset was released");
      end_run();
    end
    u_reg.read(REG_STATUS, status);
    check_count++;
    if (status[ST_ACCESS_ERROR] || status[ST_LOCK_LOST] || !status[ST_LOCK])
      fail($sformatf("STATUS %02h after the core left reset", status[7:0]));
  endtask

  // flag FIFO reader, running beside a pass
  task automatic pop_flags(int limit, bit keep);
    logic [31:0] status;
    logic [31:0] flag;
    for (int i = 0; i < limit; i++) begin
      u_reg.read(REG_STATUS, status);
      if (!status[ST_FLAG_PENDING])
        return;
      u_reg.read(REG_FLAG, flag);
      check_count++;
      if (!flag[31]) begin
        fail($sformatf("STATUS.flag_pending is set but FLAG reads %08h", flag));
        return;
      end
      if (keep) begin
        if (flags_seen_count < MAX_FLAGS)
          flags_seen[flags_seen_count] = {flag[30], 7'd0, flag[23:16], flag[15:0]};
        flags_seen_count++;
      end
      u_reg.write(REG_FLAG_POP, 32'd0);
    end
  endtask

  task automatic flag_poller();
    flag_poll_active = 1;
    while (flag_poll_on) begin
      pop_flags(4, 1);
      repeat (8)
        @(negedge ref_clk);
    end
    flag_poll_active = 0;
  endtask

  // Flags compare as a multiset, because lanes report in the order they finish.
  function automatic void compare_flags();
    bit used [MAX_FLAGS];
    bit found;
    for (int i = 0; i < MAX_FLAGS; i++)
      used[i] = 0;
    check_count++;
    if (flags_seen_count != flag_count)
      fail($sformatf("case %s: %0d flags read, flags.hex has %0d", case_name, flags_seen_count,
                     flag_count));
    for (int i = 0; i < flags_seen_count && i < MAX_FLAGS; i++) begin
      found = 0;
      for (int j = 0; j < flag_count && !found; j++) begin
        if (!used[j] && case_flags[j] == flags_seen[i]) begin
          used[j] = 1;
          found = 1;
        end
      end
      if (!found)
        fail($sformatf("case %s: unexpected flag %s reason %0d", case_name,
                       flags_seen[i][31] ? "global" : $sformatf("group %0d", flags_seen[i][15:0]),
                       flags_seen[i][23:16]));
    end
    for (int j = 0; j < flag_count; j++)
      if (!used[j])
        fail($sformatf("case %s: missing flag %s reason %0d", case_name,
                       case_flags[j][31] ? "global" : $sformatf("group %0d", case_flags[j][15:0]),
                       case_flags[j][23:16]));
  endfunction

  function automatic bit case_fails_globally();
    for (int j = 0; j < flag_count; j++)
      if (case_flags[j][31])
        return 1;
    return 0;
  endfunction

  // configuration of the loaded case, START excluded
  task automatic apply_config();
    for (int i = 0; i < config_count; i++)
      if (case_config[i][39:32] != REG_START)
        u_reg.write(case_config[i][39:32], case_config[i][31:0]);
  endtask

  task automatic write_start();
    bit started;
    started = 0;
    for (int i = 0; i < config_count; i++)
      if (case_config[i][39:32] == REG_START) begin
        u_reg.write(REG_START, case_config[i][31:0]);
        started = 1;
      end
    if (!started)
      u_reg.write(REG_START, 32'd1);
  endtask

  // Waits for the monitor to see every stream of the case; fails when neither port moves for
  // the given time.
  task automatic wait_outputs(realtime stall_ns, output bit complete);
    longint last_beats;
    longint last_taken;
    realtime last_move;
    complete = 0;
    last_beats = -1;
    last_taken = -1;
    last_move = $realtime;
    while (!u_smp.case_complete()) begin
      #(100.0);
      if (u_smp.beats_total != last_beats || u_cs.accepted_total != last_taken) begin
        last_beats = u_smp.beats_total;
        last_taken = u_cs.accepted_total;
        last_move = $realtime;
      end else if ($realtime - last_move > stall_ns) begin
        fail($sformatf("case %s: no progress for %0.0f ns: %0d of %0d input beats taken; %s",
                       case_name, stall_ns, u_cs.fed_beats, input_count, u_smp.progress_text()));
        fail($sformatf("    cs_tvalid %b cs_tready %b cs_req %b smp_tvalid %b smp_tready %b",
                       cs_tvalid, cs_tready, cs_req, smp_tvalid, smp_tready));
        return;
      end
    end
    complete = 1;
  endtask

  // One pass: configuration, START, codestream, every output beat and flag checked.
  typedef struct {
    int mode;
    int gap_percent;
    int ready_percent;
    bit early_dma;
    bit measure;
    bit irq;
    bit hold_flags;
    bit reset_pulse;
    bit loop_bound;
  } pass_options_t;

  task automatic start_pass(string name, pass_options_t options, output bit started);
    started = 0;
    if (!load_case(name))
      return;
    note($sformatf("case %s: %0d input beats, %0d sections, %0d streams, %0d flags, groups moved by %0d lanes",
                   name, input_count, section_count, stream_count, flag_count, lane_rotation));

    u_reg.write(REG_STATUS, STATUS_CLEAR);
    u_reg.write(REG_IRQ_ENABLE, options.irq ? 32'h10 : 32'h0);
    apply_config();
    u_smp.ready_percent = options.ready_percent;
    u_cs.gap_percent = options.gap_percent;
    u_smp.open_case();
    open_loop_watch(options.measure || options.loop_bound);
    flags_seen_count = 0;

    if (options.early_dma) begin
      fork
        feed_pass(options.mode);
      join_none
      wait_early_beats();
      if (options.reset_pulse)
        reset_pulse();
    end
    write_start();
    pass_start_cycle = core_cycles;
    if (!options.early_dma)
      fork
        feed_pass(options.mode);
      join_none
    if (!options.hold_flags) begin
      flag_poll_on = 1;
      fork
        flag_poller();
      join_none
    end
    started = 1;
  endtask

  // The lane FIFOs have room before START, so at least the first chunk must be taken within 64
  // reference cycles. START follows no sooner than 4 cycles after the feed starts.
  task automatic wait_early_beats();
    int wanted;
    wanted = u_cs.first_chunk_beats();
    for (int i = 0; i < 64 && (i < 4 || u_cs.fed_beats < wanted); i++)
      @(negedge ref_clk);
    check_count++;
    if (u_cs.fed_beats < wanted)
      fail($sformatf("case %s: %0d of the first chunk's %0d beats taken before START (cs_req %b)",
                     case_name, u_cs.fed_beats, wanted, cs_req));
    note($sformatf("case %s: %0d input beats taken before START", case_name, u_cs.fed_beats));
  endtask

  // In test mode the core takes its reset from rst_n with no synchronizer, so a pulse that falls
  // between two scan_clk edges must reset no flop: the lanes keep the beats they took before
  // START. The ports read 0 during the pulse, which the checks sample 1 ns after it starts.
  task automatic reset_pulse();
    @(posedge scan_clk);
    #(1.0);
    rst_n = 1'b0;
    #(2.0);
    rst_n = 1'b1;
    repeat (4)
      @(negedge scan_clk);
    read_expect("STATUS after a reset pulse between scan_clk edges", REG_STATUS, 32'hff, 32'h00);
    note($sformatf("case %s: rst_n pulsed for 2 ns with %0d input beats taken", case_name,
                   u_cs.fed_beats));
  endtask

  task automatic feed_pass(int mode);
    bit complete;
    u_cs.feed(mode, complete);
  endtask

  task automatic stop_flag_poller();
    flag_poll_on = 0;
    wait (!flag_poll_active);
  endtask

  task automatic finish_pass(pass_options_t options, output bit passed);
    bit complete;
    bit reached;
    logic [31:0] status;
    logic [31:0] value;
    longint end_cycle;
    int errors_before;
    string name;

    name = case_name;
    errors_before = error_count;
    passed = 0;
    if (options.measure)
      check_mid_pass();
    wait_outputs(60000.0, complete);
    end_cycle = core_cycles;
    stop_flag_poller();
    if (!complete) begin
      recover();
      return;
    end

    // every beat consumed
    for (int i = 0; i < 400 && u_cs.feeding; i++)
      @(negedge ref_clk);
    check_count++;
    if (u_cs.feeding) begin
      fail($sformatf("case %s: the port took %0d of %0d input beats", name, u_cs.fed_beats,
                     input_count));
      u_cs.abort();
    end

    check_count++;
    if (options.mode == MODE_REQUEST && u_cs.stall_cycles != 0)
      fail($sformatf("case %s: cs_tready was 0 in %0d cycles for a DMA that follows cs_req", name,
                     u_cs.stall_cycles));

    // end of pass
    wait_status(ST_PASS_BUSY, 1'b0, 200, reached);
    check_count++;
    if (!reached)
      fail($sformatf("case %s: STATUS.pass_busy stays 1 after the last stream", name));
    if (options.hold_flags)
      check_held_flags();
    pop_flags(MAX_FLAGS, 1);
    compare_flags();
    u_reg.read(REG_STATUS, status);
    check_count++;
    if (status[ST_LOCK] !== !test_mode || status[ST_LOCK_LOST] || status[ST_CORE_IN_RESET] ||
        status[ST_PASS_BUSY] || !status[ST_PASS_DONE] || status[ST_FLAG_PENDING] ||
        status[ST_ACCESS_ERROR] || status[ST_FLAG_OVERFLOW])
      fail($sformatf("case %s: STATUS %02h at the end of the pass, expected %02h", name, status[7:0],
                     test_mode ? 8'h10 : 8'h11));
    check_count++;
    if (options.irq && !reg_irq)
      fail($sformatf("case %s: reg_irq low with STATUS.pass_done set and enabled", name));

    u_reg.read(REG_CORE_SAMPLES, value);
    expect_equal($sformatf("case %s: CORE_SAMPLES", name), 64'(value), 64'(u_smp.slots_sent));
    u_reg.read(REG_CORE_STATE, value);
    expect_equal($sformatf("case %s: CORE_STATE", name), 64'(value & 32'h3f),
                 64'(case_fails_globally() ? 32'h20 : 32'h00));

    if (options.irq) begin
      u_reg.write(REG_STATUS, 32'h10);
      repeat (2)
        @(negedge ref_clk);
      check_count++;
      if (reg_irq)
        fail($sformatf("case %s: reg_irq stays high after pass_done was cleared", name));
    end

    if (options.measure)
      report_throughput(pass_start_cycle, end_cycle);
    if (options.measure || options.loop_bound)
      check_loop_bound();

    u_smp.mode = u_smp.MODE_IDLE;
    passed = error_count == errors_before;
    note($sformatf("case %s: %s, %0d beats matched, %0d core cycles", name,
                   passed ? "passed" : "FAILED", u_smp.beats_matched, end_cycle - pass_start_cycle));
  endtask

  // After a pass that stopped, a core reset clears the block as firmware would, so the next
  // case starts clean.
  task automatic recover();
    bit reached;
    u_cs.abort();
    u_smp.mode = u_smp.MODE_IDLE;
    u_reg.write(REG_CTRL, CTRL_PLL_ENABLE | CTRL_CORE_RESET);
    wait_status(ST_CORE_IN_RESET, 1'b1, 16, reached);
    pop_flags(MAX_FLAGS, 0);
    release_core();
    u_reg.write(REG_STATUS, STATUS_CLEAR);
  endtask

  // Once every lane has sent a group beat: STATUS shows the pass busy, CORE_STATE all lanes
  // busy, and CORE_SAMPLES lies between the samples seen before the request and after the
  // acknowledge.
  function automatic bit all_lanes_started();
    for (int l = 0; l < LANES; l++)
      if (u_smp.lane_first[l] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_mid_pass();
    logic [31:0] data;
    longint samples_before;
    realtime limit;
    limit = $realtime + 20000.0;
    while ($realtime < limit && !all_lanes_started())
      #(50.0);
    read_expect("STATUS in a pass", REG_STATUS, 32'hff, 32'h09);
    u_reg.read(REG_CORE_STATE, data);
    expect_equal("CORE_STATE with every lane busy", 64'(data), 64'((32'd1 << LANES) - 1));
    samples_before = u_smp.slots_sent;
    u_reg.read(REG_CORE_SAMPLES, data);
    check_count++;
    if (longint'(data) < samples_before || longint'(data) > u_smp.slots_sent)
      fail($sformatf("CORE_SAMPLES %0d in a pass, outside the %0d to %0d samples seen", data,
                     samples_before, u_smp.slots_sent));
  endtask

  // With the FIFO left to fill during the pass, flag_pending and its interrupt must follow it.
  task automatic check_held_flags();
    logic [31:0] status;
    u_reg.write(REG_IRQ_ENABLE, 32'h20);
    u_reg.read(REG_STATUS, status);
    expect_equal($sformatf("case %s: STATUS.flag_pending with flags held", case_name),
                 64'(status[ST_FLAG_PENDING]), 64'(flag_count > 0));
    repeat (2)
      @(negedge ref_clk);
    check_count++;
    if (reg_irq !== (flag_count > 0))
      fail($sformatf("case %s: reg_irq %b with flag_pending enabled and %0d flags held", case_name,
                     reg_irq, flag_count));
    pop_flags(MAX_FLAGS, 1);
    repeat (2)
      @(negedge ref_clk);
    check_count++;
    if (reg_irq)
      fail($sformatf("case %s: reg_irq stays high with the flag FIFO empty", case_name));
    u_reg.write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic run_case(string name, pass_options_t options, output bit passed);
    bit started;
    passed = 0;
    start_pass(name, options, started);
    if (started)
      finish_pass(options, passed);
  endtask

  task automatic report_throughput(longint start_cycle, longint end_cycle);
    longint first;
    longint last;
    longint samples;
    realtime first_time;
    realtime last_time;
    real msps;
    u_smp.window(first, last, samples, first_time, last_time);
    check_count++;
    if (last <= first) begin
      fail("workload: no window in which every lane was busy");
      return;
    end
    msps = real'(samples) * CORE_MHZ / real'(last - first);
    note($sformatf("workload window: %0d samples in %0d core cycles, cycles %0d to %0d",
                   samples, last - first, first - start_cycle, last - start_cycle));
    note($sformatf("codestream stall cycles %0d", u_cs.stall_cycles));
    $display("FIGURE msps %0.2f", msps);
    $display("FIGURE lane_msps %0.2f", msps / real'(LANES));
    $display("FIGURE cycles %0d", end_cycle - start_cycle);
    $display("FIGURE window_start_ns %0.1f", first_time);
    $display("FIGURE window_end_ns %0.1f", last_time);
  endtask

  // sample-loop bound
  // The specification ("The sample loop") bounds the loop at 11 core cycles on a four-node tree
  // path, which every path of the workload and wide_tokens trees is, and rows and channels add
  // no cycle ("Decoding lane", "The sample loop"). Each lane is timed from a stream's first sample
  // beat to its last, against 11 cycles for each sample after the first beat. That beat waits for
  // the ninth sample while the last leaves a cycle after its own, so the merge unit's latency
  // has one sample's cycles of room.
  localparam int LOOP_BOUND_CYCLES = 11;

  longint loop_first [MAX_STREAMS];
  longint loop_last [MAX_STREAMS];
  longint loop_samples [MAX_STREAMS];

  function automatic void open_loop_watch(bit on);
    for (int s = 0; s < MAX_STREAMS; s++) begin
      loop_first[s] = -1;
      loop_last[s] = -1;
      loop_samples[s] = 0;
    end
    loop_watch = on;
  endfunction

  // The receiver counts each beat as it takes it, so smp_tready is not sampled a second time.
  always @(u_smp.beats_total) begin
    logic [187:0] beat;
    int stream;
    beat = pack_sample(smp_tlast, smp_tkeep, smp_tuser, smp_tdata);
    if (loop_watch && !beat[128 + 31] && !beat[128 + 21]) begin
      stream = -1;
      for (int s = 0; s < stream_count && stream < 0; s++)
        if (stream_key[s] == sample_key(beat))
          stream = s;
      if (stream >= 0) begin
        if (loop_first[stream] < 0) begin
          loop_first[stream] = core_cycles;
        end else begin
          loop_last[stream] = core_cycles;
          loop_samples[stream] += beat_samples(beat);
        end
      end
    end
  end

  function automatic void check_loop_bound();
    longint cycles [LANES];
    longint samples [LANES];
    loop_watch = 0;
    for (int l = 0; l < LANES; l++) begin
      cycles[l] = 0;
      samples[l] = 0;
    end
    for (int s = 0; s < stream_count; s++) begin
      if (!stream_key[s][16] && stream_lane[s] >= 0 && loop_last[s] > loop_first[s]) begin
        cycles[stream_lane[s]] += loop_last[s] - loop_first[s];
        samples[stream_lane[s]] += loop_samples[s];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      check_count++;
      if (samples[l] == 0) begin
        fail($sformatf("sample loop bound: lane %0d sent no group samples to time", l));
        continue;
      end
      note($sformatf("sample loop: lane %0d, %0d samples in %0d cycles, %0.3f cycles a sample",
                     l, samples[l], cycles[l], real'(cycles[l]) / real'(samples[l])));
      if (cycles[l] > LOOP_BOUND_CYCLES * samples[l])
        fail($sformatf("sample loop bound: lane %0d took %0d cycles for %0d samples, above %0d at %0d cycles a sample",
                       l, cycles[l], samples[l], LOOP_BOUND_CYCLES * samples[l], LOOP_BOUND_CYCLES));
    end
  endfunction

  // runs
  function automatic void split_names(string text, ref string names [$]);
    int from;
    from = 0;
    names.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > from)
          names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // Case i has its groups moved by (i + rotation) lanes, or not at all for a negative rotation.
  // A second round moves them by two lanes more.
  task automatic run_cases(string default_names, pass_options_t options, int rotation = 0,
                           int rounds = 1);
    string text;
    string names [$];
    bit passed;
    int early;
    text = default_names;
    void'($value$plusargs("cases=%s", text));
    split_names(text, names);
    early = -1;
    void'($value$plusargs("early_dma=%d", early));
    for (int round = 0; round < rounds; round++) begin
      foreach (names[i]) begin
        if (test_name == "flags")
          options.hold_flags = (i + round) % 2 == 1;
        lane_rotation = rotation < 0 ? 0 : (i + rotation + 2 * round) % LANES;
        options.early_dma = early < 0 ? options.mode == MODE_REQUEST && i > 0 &&
                                        i == names.size() - 1 : early != 0;
        run_case(names[i], options, passed);
      end
    end
  endtask

  function automatic pass_options_t plain_options();
    pass_options_t options;
    options.mode = MODE_REQUEST;
    options.gap_percent = 0;
    options.ready_percent = 100;
    options.early_dma = 0;
    options.measure = 0;
    options.irq = 0;
    options.hold_flags = 0;
    options.reset_pulse = 0;
    options.loop_bound = 0;
    return options;
  endfunction

  // Lock drops for the given time, from just after the next reference edge, through the PLL
  // model's hook; the core clock stops meanwhile. Returns once lock has fallen.
  task automatic pll_lock_glitch(real width_ns);
    edec_pll_hooks::glitch_stops_clock = 1'b1;
    edec_pll_hooks::glitch_ns = width_ns;
    @(posedge ref_clk);
    #(0.5);
  endtask

  // resets in mid-traffic
  string traffic_case;
  string small_case;
  int stale_taken;

  // A pass of the traffic case, left running once a sixth of its beats have come out.
  task automatic start_traffic(output bit started);
    pass_options_t options;
    realtime limit;
    options = plain_options();
    start_pass(traffic_case, options, started);
    if (!started)
      return;
    limit = $realtime + 200000.0;
    while (u_smp.beats_matched < (expect_count + 5) / 6 && !u_smp.case_complete() &&
           $realtime < limit)
      #(50.0);
    check_count++;
    if (u_smp.beats_matched == 0 || u_smp.case_complete()) begin
      fail($sformatf("case %s: %s before the reset, so the reset is not in mid-traffic",
                     traffic_case, u_smp.case_complete() ? "complete" : "no output"));
      started = 0;
      return;
    end
    note($sformatf("case %s: reset after %0d of %0d beats", traffic_case, u_smp.beats_matched,
                   expect_count));
  endtask

  task automatic abort_pass();
    u_cs.abort();
    u_smp.mode = u_smp.MODE_DRAIN;
    stop_flag_poller();
  endtask

  // A group section of the traffic case for lane 0 (its descriptor and two data beats) stays on
  // the port across the reset. The ingest must drop it after the reset, or the setup unit of
  // the next pass reads it in place of the global section.
  task automatic stale_beats();
    logic [151:0] beats [3];
    int section;
    int first;
    bit taken;
    section = section_count - 1;
    for (int s = 0; s < section_count; s++)
      if (section_lane[s] == 0 && !section_key[s][16])
        section = s;
    first = section_first[section];
    for (int i = 0; i < 3; i++)
      beats[i] = case_input[first + (i < section_length[section] ? i : 0)];
    stale_taken = 0;
    for (int i = 0; i < 3; i++) begin
      u_cs.present(beats[i], taken);
      if (!taken)
        return;
      stale_taken++;
    end
  endtask

  task automatic wait_stale();
    for (int i = 0; i < 200 && stale_taken < 3; i++)
      @(negedge ref_clk);
    check_count++;
    if (stale_taken < 3)
      fail($sformatf("the port took %0d of 3 beats held across the reset", stale_taken));
  endtask

  // A core register access while the core is in reset ends at once with an error.
  task automatic core_access_in_reset(logic [7:0] addr);
    logic [31:0] data;
    logic [31:0] status;
    bit done;
    u_reg.write(REG_STATUS, 32'h40);
    u_reg.access(0, addr, '0, data, done);
    check_count++;
    if (done && (u_reg.latency > 2 || data != 32'd0))
      fail($sformatf("read of 0x%02h in core reset: %0d cycles, data %08h; expected 0 within 2 cycles",
                     addr, u_reg.latency, data));
    u_reg.read(REG_STATUS, status);
    expect_equal("STATUS.access_error after a core access in reset", 64'(status[ST_ACCESS_ERROR]), 64'(1));
    u_reg.write(REG_STATUS, 32'h40);
    u_reg.read(REG_STATUS, status);
    expect_equal("STATUS.access_error after its clear", 64'(status[ST_ACCESS_ERROR]), 64'(0));
  endtask

  // First accesses after the core leaves reset: a core read raised in the cycle after the
  // releasing write (it may still meet the reset and end with an error), then one after
  // STATUS shows the core running, which must complete with the sample count cleared.
  task automatic accesses_after_core_reset(logic [7:0] release_addr, logic [31:0] release_data);
    logic [31:0] data;
    logic [31:0] status;
    bit reached;
    core_reset_window = 1'b0;
    u_reg.write(release_addr, release_data);
    u_reg.read_next(REG_CORE_SAMPLES, data);
    expect_equal("CORE_SAMPLES read in the first cycle after the reset", 64'(data), 64'(0));
    wait_status(ST_CORE_IN_RESET, 1'b0, 64, reached);
    check_count++;
    if (!reached) begin
      fail("STATUS.core_in_reset stays 1 after the reset was released");
      end_run();
    end
    u_reg.write(REG_STATUS, 32'h40);
    u_reg.read_next(REG_CORE_SAMPLES, data);
    expect_equal("CORE_SAMPLES after a core reset", 64'(data), 64'(0));
    u_reg.read(REG_CORE_STATE, data);
    expect_equal("CORE_STATE after a core reset", 64'(data & 32'h3f), 64'(0));
    u_reg.read(REG_STATUS, status);
    expect_equal("STATUS after a core reset", 64'(status[7:0]), 64'(8'h01));
  endtask

  // The case's beats are offered before START, so they find the FIFOs as the reset left them.
  task automatic rerun_small(int rotation);
    pass_options_t options;
    bit passed;
    options = plain_options();
    options.early_dma = 1;
    lane_rotation = rotation;
    wait_stale();
    run_case(small_case, options, passed);
    check_count++;
    if (!passed)
      fail($sformatf("case %s after the reset failed", small_case));
  endtask

  task automatic test_reset_port();
    bit started;
    logic [31:0] data;
    bring_up();
    start_traffic(started);
    if (!started)
      return;
    abort_pass();

    // a refused START raises access_error, and its interrupt must fall with rst_n
    u_reg.write(REG_IRQ_ENABLE, 32'h40);
    u_reg.write(REG_START, 32'h1);
    repeat (2)
      @(negedge ref_clk);
    check_count++;
    if (!reg_irq)
      fail("reg_irq low after a START refused in a running pass");

    // asynchronous assertion, off both clock edges
    #(real'($urandom_range(2000, 500)) / 100.0);
    rst_n = 1'b0;
    u_smp.mode = u_smp.MODE_IDLE;
    fork
      stale_beats();
    join_none
    u_reg.ignored_request(REG_ID, 3);
    repeat (3)
      @(negedge ref_clk);

    // access in the first cycle after the release
    rst_n = 1'b1;
    core_reset_window = 1'b1;
    u_reg.read_next(REG_ID, data);
    expect_equal("ID read in the first cycle after rst_n", 64'(data), 64'(ID_VALUE));
    check_reset_values();
    core_access_in_reset(REG_CORE_SAMPLES);
    bring_up();
    rerun_small(1);
  endtask

  task automatic check_reset_values();
    read_expect("ID", REG_ID, 32'hffff_ffff, ID_VALUE);
    read_expect("CTRL after reset", REG_CTRL, 32'h3, 32'h1);
    read_expect("PLL_DIV after reset", REG_PLL_DIV, 32'hffff_ffff, PLL_DIV_850);
    read_expect("STATUS after reset", REG_STATUS, 32'hff, 32'h04);
    read_expect("IMAGE_SIZE after reset", REG_IMAGE_SIZE, 32'hffff_ffff, 32'h0);
    read_expect("FRAME after reset", REG_FRAME, 32'h0000_11f7, 32'h0);
    read_expect("IRQ_ENABLE after reset", REG_IRQ_ENABLE, 32'hf2, 32'h0);
    read_expect("FLAG after reset", REG_FLAG, 32'hffff_ffff, 32'h0);
    check_count++;
    if (reg_irq)
      fail("reg_irq high after reset");
  endtask

  task automatic test_reset_core();
    bit started;
    logic [31:0] status;
    bring_up();
    start_traffic(started);
    if (!started)
      return;
    abort_pass();
    u_reg.write(REG_CTRL, CTRL_PLL_ENABLE | CTRL_CORE_RESET);

    // The ports fall at once, and STATUS shows the reset through its synchronizer.
    core_reset_window = 1'b1;
    repeat (2)
      @(negedge ref_clk);
    u_smp.mode = u_smp.MODE_IDLE;
    fork
      stale_beats();
    join_none
    u_reg.read(REG_STATUS, status);
    expect_equal("STATUS in core reset", 64'(status[7:0] & 8'h0f), 64'(8'h05));
    pop_flags(MAX_FLAGS, 0);
    core_access_in_reset(REG_CORE_STATE);
    u_reg.write(REG_START, 32'h1);
    read_expect("STATUS after START in core reset", REG_STATUS, 32'hff, 32'h45);
    u_reg.write(REG_STATUS, 32'h40);
    repeat (4)
      @(negedge ref_clk);
    accesses_after_core_reset(REG_CTRL, CTRL_PLL_ENABLE);
    rerun_small(2);
    core_reset_pll_off();
    flags_across_core_reset();
  endtask

  // CTRL = 0x1 on a running core stops its clock with the same write. The core must still enter
  // reset, with its ports at 0, and a core read must end in the next cycle with an error.
  task automatic core_reset_pll_off();
    bit reached;
    logic [31:0] data;
    u_reg.write(REG_STATUS, STATUS_CLEAR);
    u_reg.write(REG_CTRL, CTRL_CORE_RESET);
    core_reset_window = 1'b1;
    wait_status(ST_CORE_IN_RESET, 1'b1, 4, reached);
    read_expect("STATUS after CTRL = 0x1 on a running core", REG_STATUS, 32'hff, 32'h04);
    core_access_in_reset(REG_CORE_STATE);
    bring_up();
    u_reg.read(REG_CORE_SAMPLES, data);
    expect_equal("CORE_SAMPLES after a core reset with the PLL off", 64'(data), 64'(0));
  endtask

  // A core reset while a flag crosses to the reference domain. The case fails in its global
  // section and reports its groups with reason 13, one after another. CTRL = 0x3 follows the
  // first flag in STATUS by a sweep of reference cycles, so that it lands one or two cycles
  // after the core took a later flag. Every entry then in the FIFO must be a flag of the pass.
  string flag_case = "flag_13_many_groups";

  task automatic flags_across_core_reset();
    pass_options_t options;
    bit started;
    bit reached;
    bit found;
    bit used [MAX_FLAGS];
    logic [31:0] flag;
    logic [31:0] entry;
    int kept;
    void'($value$plusargs("flag_case=%s", flag_case));
    options = plain_options();
    options.hold_flags = 1;
    kept = 0;
    for (int offset = 0; offset < 6; offset++) begin
      start_pass(flag_case, options, started);
      if (!started)
        return;
      wait_status(ST_FLAG_PENDING, 1'b1, 400, reached);
      check_count++;
      if (!reached)
        fail($sformatf("case %s: no flag in STATUS", flag_case));
      repeat (offset)
        @(negedge ref_clk);
      u_reg.write(REG_CTRL, CTRL_PLL_ENABLE | CTRL_CORE_RESET);
      core_reset_window = 1'b1;
      u_cs.abort();
      u_smp.mode = u_smp.MODE_IDLE;
      wait_status(ST_CORE_IN_RESET, 1'b1, 4, reached);
      repeat (4)
        @(negedge ref_clk);

      for (int j = 0; j < MAX_FLAGS; j++)
        used[j] = 0;
      for (int i = 0; i <= flag_count; i++) begin
        u_reg.read(REG_FLAG, flag);
        if (!flag[31])
          break;
        entry = {flag[30], 7'd0, flag[23:16], flag[15:0]};
        found = 0;
        for (int j = 0; j < flag_count && !found; j++)
          if (!used[j] && case_flags[j] == entry) begin
            used[j] = 1;
            found = 1;
          end
        check_count++;
        if (!found)
          fail($sformatf("case %s, core reset %0d cycles after the first flag: FLAG %08h is no flag of the pass",
                         flag_case, offset, flag));
        kept++;
        u_reg.write(REG_FLAG_POP, 32'd0);
      end
      release_core();
      u_reg.write(REG_STATUS, STATUS_CLEAR);
    end
    note($sformatf("case %s: %0d flags in the FIFO over six core resets", flag_case, kept));
  endtask

  task automatic test_lock_glitch();
    longint glitch_cycles;
    real glitch_width;
    bit started;
    logic [31:0] status;
    logic [31:0] data;
    bit done;
    bit reached;
    bring_up();
    start_traffic(started);
    if (!started)
      return;

    // Lock drops just after a reference edge, and a core read is seen at the next edge, before
    // STATUS.core_in_reset can show the reset. It waits on a core that is in reset and must end
    // with 0 and access_error once core_in_reset rises.
    @(negedge ref_clk);
    abort_pass();
    u_reg.write(REG_STATUS, 32'h40);
    u_reg.write(REG_IRQ_ENABLE, 32'h02);
    glitch_width = 6.0;
    void'($value$plusargs("glitch_ns=%f", glitch_width));
    pll_lock_glitch(glitch_width);
    glitch_cycles = core_cycles;
    #(2.0);
    check_count++;
    if (core_cycles != glitch_cycles)
      fail("the core clock ran on during the lock glitch");
    core_reset_window = 1'b1;
    u_smp.mode = u_smp.MODE_IDLE;
    fork
      stale_beats();
    join_none
    u_reg.access(0, REG_CORE_SAMPLES, '0, data, done);
    check_count++;
    if (!done || data != 32'd0)
      fail($sformatf("core read met by the lock glitch: %s after %0d cycles, data %08h, expected 0",
                     done ? "ended" : "did not end", u_reg.latency, data));
    note($sformatf("core read met by the lock glitch ended after %0d cycles", u_reg.latency));
    read_expect("STATUS.access_error after the read met by the glitch", REG_STATUS, 32'h40, 32'h40);
    u_reg.write(REG_STATUS, 32'h40);

    // STATUS sees the sticky flag and the core reset through its synchronizers
    repeat (4)
      @(negedge ref_clk);
    u_reg.read(REG_STATUS, status);
    expect_equal("STATUS.lock_lost after a lock glitch", 64'(status[ST_LOCK_LOST]), 64'(1));
    expect_equal("STATUS.core_in_reset after a lock glitch", 64'(status[ST_CORE_IN_RESET]), 64'(1));
    wait_status(ST_LOCK, 1'b1, 4000, reached);
    check_count++;
    if (!reached) begin
      fail("STATUS.lock does not return after the glitch");
      end_run();
    end
    pop_flags(MAX_FLAGS, 0);
    core_access_in_reset(REG_CORE_SAMPLES);
    read_expect("STATUS.core_in_reset until lock_lost is cleared", REG_STATUS, 32'h06, 32'h06);
    check_count++;
    if (!reg_irq)
      fail("reg_irq low with STATUS.lock_lost set and enabled");
    accesses_after_core_reset(REG_STATUS, 32'h02);
    check_count++;
    if (reg_irq)
      fail("reg_irq stays high after lock_lost was cleared");
    u_reg.write(REG_IRQ_ENABLE, 32'h0);
    rerun_small(3);
    reads_across_lock_loss();
  endtask

  // A lock glitch swept over a core read's first cycles, so that it falls between the read's
  // event in the core and its answer. The pass waits for its global section, so CORE_STATE
  // holds still and is not 0. The read must end with that value and no error, or with 0 and
  // access_error.
  task automatic reads_across_lock_loss();
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] status;
    bit reached;
    for (int offset = 0; offset < 5; offset++) begin
      u_reg.write(REG_START, 32'h1);
      u_reg.read(REG_CORE_STATE, expected);
      check_count++;
      if (expected == 32'd0)
        fail("CORE_STATE reads 0 in a pass that waits for its global section");
      u_reg.write(REG_STATUS, 32'h40);
      fork
        u_reg.read(REG_CORE_STATE, data);
        begin
          repeat (offset)
            @(posedge ref_clk);
          pll_lock_glitch(6.0);
          core_reset_window = 1'b1;
        end
      join
      u_reg.read(REG_STATUS, status);
      check_count++;
      if (!(data == expected && !status[ST_ACCESS_ERROR]) && !(data == 32'd0 && status[ST_ACCESS_ERROR]))
        fail($sformatf("core read met by a lock glitch %0d cycles in: %08h with access_error %b, expected %08h or an error",
                       offset, data, status[ST_ACCESS_ERROR], expected));
      wait_status(ST_LOCK_LOST, 1'b1, 8, reached);
      check_count++;
      if (!reached)
        fail("STATUS.lock_lost stays 0 after a lock glitch");
      wait_status(ST_LOCK, 1'b1, 4000, reached);
      core_reset_window = 1'b0;
      u_reg.write(REG_STATUS, 32'h42);
      wait_status(ST_CORE_IN_RESET, 1'b0, 64, reached);
      check_count++;
      if (!reached)
        fail("STATUS.core_in_reset stays 1 after lock_lost was cleared");
    end
  endtask

  // Test mode with scan_en low: both domains run on scan_clk and leave reset with rst_n alone,
  // the PLL stays off whatever CTRL says, and a pass decodes as in functional mode. A second
  // pass has its first chunks taken before START and a reset pulse between them and START.
  task automatic test_scan_mode();
    pass_options_t options;
    bit passed;
    logic [31:0] data;
    core_reset_window = 1'b0;
    read_expect("ID in test mode", REG_ID, 32'hffff_ffff, ID_VALUE);
    read_expect("STATUS in test mode", REG_STATUS, 32'hffff_ffff, 32'h00);
    u_reg.write(REG_CTRL, CTRL_PLL_ENABLE | CTRL_CORE_RESET);
    repeat (400)
      @(negedge scan_clk);
    read_expect("STATUS in test mode with the PLL enabled", REG_STATUS, 32'hffff_ffff, 32'h00);
    u_reg.read(REG_CORE_SAMPLES, data);
    expect_equal("CORE_SAMPLES in test mode", 64'(data), 64'(0));
    read_expect("STATUS after a core read in test mode", REG_STATUS, 32'hffff_ffff, 32'h00);
    options = plain_options();
    run_case(small_case, options, passed);
    options.early_dma = 1;
    options.reset_pulse = 1;
    run_case(small_case, options, passed);
  endtask

  // register map, and core accesses with the core in reset
  task automatic test_registers();
    logic [31:0] data;
    pass_options_t options;
    bit passed;
    bit started;
    int local_latency;

    check_reset_values();
    check_count++;
    if (u_reg.latency > 2)
      fail($sformatf("local register read took %0d cycles, expected at most 2", u_reg.latency));

    // read-only and read-write fields; bits outside the fields read 0
    u_reg.write(REG_ID, 32'h1234_5678);
    read_expect("ID after a write", REG_ID, 32'hffff_ffff, ID_VALUE);
    u_reg.write(REG_IMAGE_SIZE, 32'h1234_5678);
    read_expect("IMAGE_SIZE", REG_IMAGE_SIZE, 32'hffff_ffff, 32'h1234_5678);
    u_reg.write(REG_IMAGE_SIZE, 32'hedcb_a987);
    read_expect("IMAGE_SIZE", REG_IMAGE_SIZE, 32'hffff_ffff, 32'hedcb_a987);
    u_reg.write(REG_FRAME, 32'hffff_ffff);
    read_expect("FRAME", REG_FRAME, 32'hffff_ffff, 32'h0000_11f7);
    u_reg.write(REG_FRAME, 32'h0000_0a53);
    read_expect("FRAME", REG_FRAME, 32'hffff_ffff, 32'h0000_0053);
    u_reg.write(REG_IRQ_ENABLE, 32'hffff_ffff);
    read_expect("IRQ_ENABLE", REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0000_00f2);
    u_reg.write(REG_IRQ_ENABLE, 32'h0);
    u_reg.write(REG_PLL_DIV, 32'hfaf5_55ea);
    read_expect("PLL_DIV", REG_PLL_DIV, 32'hffff_ffff, 32'h0205_552a);
    u_reg.write(REG_PLL_DIV, 32'h0522_aa15);
    read_expect("PLL_DIV", REG_PLL_DIV, 32'hffff_ffff, 32'h0502_aa15);
    u_reg.write(REG_PLL_DIV, PLL_DIV_850);
    read_expect("PLL_DIV", REG_PLL_DIV, 32'hffff_ffff, PLL_DIV_850);
    u_reg.write(REG_CTRL, 32'hffff_fffd);
    read_expect("CTRL", REG_CTRL, 32'hffff_ffff, 32'h1);
    u_reg.write(REG_STATUS, 32'hffff_ffff);
    read_expect("STATUS after writing ones", REG_STATUS, 32'hffff_ffff, 32'h04);
    for (int addr = 8'h0a; addr <= 8'h0f; addr++) begin
      u_reg.write(8'(addr), 32'hffff_ffff);
      read_expect($sformatf("unused address 0x%02h", addr), 8'(addr), 32'hffff_ffff, 32'h0);
    end
    read_expect("START read", REG_START, 32'hffff_ffff, 32'h0);
    read_expect("FLAG_POP read", REG_FLAG_POP, 32'hffff_ffff, 32'h0);
    u_reg.write(REG_FLAG_POP, 32'h1);
    read_expect("FLAG after a pop of the empty FIFO", REG_FLAG, 32'hffff_ffff, 32'h0);

    // core registers with the core in reset and its clock stopped
    core_reset_window = 1'b1;
    u_reg.write(REG_IRQ_ENABLE, 32'h40);
    core_access_in_reset(REG_CORE_SAMPLES);
    core_access_in_reset(REG_CORE_STATE);
    core_access_in_reset(8'h12);
    u_reg.access(1, REG_CORE_STATE, 32'hffff_ffff, data, passed);
    check_count++;
    if (u_reg.latency > 2)
      fail($sformatf("write of CORE_STATE in core reset took %0d cycles", u_reg.latency));
    read_expect("STATUS after a core write in reset", REG_STATUS, 32'hffff_ffff, 32'h04);
    check_count++;
    if (reg_irq)
      fail("reg_irq high with no enabled STATUS bit set");
    u_reg.write(REG_START, 32'h1);
    read_expect("STATUS after START in core reset", REG_STATUS, 32'hffff_ffff, 32'h44);
    check_count++;
    if (!reg_irq)
      fail("reg_irq low with STATUS.access_error set and enabled");
    u_reg.write(REG_STATUS, 32'h40);
    repeat (2)
      @(negedge ref_clk);
    check_count++;
    if (reg_irq)
      fail("reg_irq stays high after access_error was cleared");
    u_reg.write(REG_IRQ_ENABLE, 32'h0);

    // the core running
    bring_up();
    u_reg.read(REG_ID, data);
    local_latency = u_reg.latency;
    u_reg.read(REG_CORE_SAMPLES, data);
    expect_equal("CORE_SAMPLES before the first pass", 64'(data), 64'(0));
    check_count++;
    if (u_reg.latency > local_latency + 3)
      fail($sformatf("core register read took %0d cycles, a local one %0d", u_reg.latency,
                     local_latency));
    note($sformatf("register read latency: local %0d, core %0d reference cycles", local_latency,
                   u_reg.latency));
    u_reg.read(REG_CORE_STATE, data);
    expect_equal("CORE_STATE before the first pass", 64'(data), 64'(0));
    u_reg.read(8'h12, data);
    expect_equal("unused core address 0x12", 64'(data), 64'(0));
    u_reg.write(REG_CORE_SAMPLES, 32'hffff_ffff);
    u_reg.read(REG_CORE_SAMPLES, data);
    expect_equal("CORE_SAMPLES after a write", 64'(data), 64'(0));
    read_expect("STATUS with the core running", REG_STATUS, 32'hffff_ffff, 32'h01);

    // a second START while the pass runs is refused
    options = plain_options();
    options.irq = 1;
    start_pass(small_case, options, started);
    if (!started)
      return;
    u_reg.write(REG_START, 32'h1);
    read_expect("STATUS.access_error after START in a pass", REG_STATUS, 32'h48, 32'h48);
    u_reg.write(REG_STATUS, 32'h40);
    finish_pass(options, passed);
  endtask


  // main
  initial begin
    int seed;
    real watchdog_us;
    pass_options_t options;

    test_name = "functional";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("case_root=%s", case_root));
    traffic_case = workload_case();
    void'($value$plusargs("traffic=%s", traffic_case));
    small_case = "small_mixed";
    void'($value$plusargs("small=%s", small_case));
    watchdog_us = 4000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
        end_run();
      end
    join_none

    error_count = 0;
    check_count = 0;
    core_cycles = 0;
    core_reset_window = 1'b0;
    flag_poll_on = 0;
    flag_poll_active = 0;
    loop_watch = 0;
    test_mode = test_name == "test_mode";
    scan_en = 1'b0;
    scan_in = '0;
    // The netlist's flops take an asynchronous reset on its edge, so from a random start a reset held
    // from time zero would reach none of them. The pin starts high and falls 1 ns in.
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    note($sformatf("test %s, seed %0d, ref_clk period %0.2f ns", test_name, seed, ref_period_ns));

    repeat (8)
      @(negedge ref_clk);
    rst_n = 1'b1;
    core_reset_window = !test_mode;
    repeat (2)
      @(negedge ref_clk);

    options = plain_options();
    case (test_name)
      "workload": begin
        bring_up();
        options.measure = 1;
        run_cases(workload_case(), options, -1);
      end
      "functional": begin
        bring_up();
        options.irq = 1;
        run_cases({"rans_l5,rans_l6,rans_l7,rans_l8,prefix,lz77,coded_tree,wide_values,lz77_special,",
                   "lz77_narrow,jxl_palette,jxl_lz77,jxl_rct19,jxl_tree,jxl_rgb16,jxl_groups,",
                   "jxl_groups_palette,jxl_flag_property,jxl_flag_prefix,prefix_long,small_mixed"},
                  options, 0, 2);
      end
      "transforms": begin
        bring_up();
        run_cases("predictors,global_only,global_palette,local_transforms", options, 3, 2);
      end
      "group256": begin
        bring_up();
        run_cases("group256", options, -1);
        options.loop_bound = 1;
        run_cases("wide_tokens", options, -1);
      end
      "flags": begin
        bring_up();
        run_cases({"flag_01_self_correcting,flag_02_property,flag_03_local_tree,flag_04_squeeze,",
                   "flag_05_tree_size,flag_06_table_size,flag_07_distance,flag_08_window_value,",
                   "flag_09_prefix_code,flag_10_sample_range,flag_11_meta_width,",
                   "flag_12_ended_early,flag_13_pass_failed,flag_14_unsupported,table_over,",
                   "window_value,many_groups,flag_14_histogram_shift,flag_14_rle_after_omit,",
                   "flag_12_global_cut_dequant,flag_12_global_cut_prefix,global_only_group,",
                   "flag_06_table_16x256,flag_14_long_rle,flag_14_repeat_overfull,flag_12_long_second_cluster,",
                   "flag_12_header_cut"},
                  options, 0, 2);
      end
      "backpressure": begin
        bring_up();
        options.gap_percent = 30;
        options.ready_percent = 40;
        run_cases("small_mixed,global_palette,lz77", options, 1);
      end
      "dma_in_order": begin
        bring_up();
        options.mode = MODE_IN_ORDER;
        options.gap_percent = 10;
        options.ready_percent = 70;
        run_cases("small_mixed,local_transforms", options, 2);
      end
      "reset_port": test_reset_port();
      "reset_core": test_reset_core();
      "lock_glitch": test_lock_glitch();
      "registers": test_registers();
      "test_mode": test_scan_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
