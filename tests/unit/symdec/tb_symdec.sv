// Symbol decoder testbench: bit reader and symbol decoder against the reference model's vectors
module tb_symdec;

  localparam int MAX_CONFIG = 64;
  localparam int MAX_TABLE = 2048;
  localparam int MAX_BEATS = 512;
  localparam int MAX_COMMANDS = 16384;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  // bit reader
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         in_desc;
  logic         in_room4;
  logic         sec_active;
  logic [3:0]   sec_kind;
  logic [15:0]  sec_group;
  logic [31:0]  br_peek;
  logic         br_avail;
  logic         br_end;
  logic         br_overrun;
  logic         sd_consume;
  logic [5:0]   sd_consume_bits;

  // symbol decoder
  logic         lane_start;
  logic [1:0]   lane_op;
  logic [4:0]   lane_cluster;
  logic [15:0]  lane_dist_width;
  logic         setup_active;
  logic         setup_start;
  logic [1:0]   setup_op;
  logic [4:0]   setup_cluster;
  logic         sd_ready;
  logic         sd_done;
  logic [31:0]  sd_value;
  logic         sd_flag;
  logic [7:0]   sd_reason;
  logic         bc_cfg_we;
  logic [5:0]   bc_cfg_addr;
  logic [15:0]  bc_cfg_data;
  logic         bc_table_we;
  logic [10:0]  bc_table_addr;
  logic [38:0]  bc_table_data;
  logic         setup_table_ce;
  logic         scan_enable = 1'b0;
  // The bench may start a command in any cycle, so the memory gates must allow one in every cycle.
  logic         start_possible = 1'b1;
  logic         setup_table_we;
  logic [10:0]  setup_table_addr;
  logic [38:0]  setup_table_wdata;
  logic [38:0]  setup_table_rdata;

  edec_bitreader u_reader (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_last(in_last),
    .in_desc(in_desc),
    .in_room4(in_room4),
    .sec_active(sec_active),
    .sec_kind(sec_kind),
    .sec_group(sec_group),
    .br_peek(br_peek),
    .br_avail(br_avail),
    .br_end(br_end),
    .br_overrun(br_overrun),
    .sd_consume(sd_consume),
    .sd_consume_bits(sd_consume_bits),
    .lane_consume(1'b0),
    .lane_consume_bits(6'd0),
    .lane_skip(1'b0),
    .setup_active(setup_active),
    .setup_consume(1'b0),
    .setup_consume_bits(6'd0),
    .setup_skip(1'b0)
  );

  edec_symdec u_symdec (.*);

  always #5 clk = ~clk;

  // vectors
  logic [31:0]  counts [4];
  logic [23:0]  config_words [MAX_CONFIG];
  logic [51:0]  table_words [MAX_TABLE];
  logic [147:0] beat_words [MAX_BEATS];
  logic [27:0]  command_words [MAX_COMMANDS];
  logic [43:0]  expect_words [MAX_COMMANDS];
  string        folder;
  int           errors = 0;
  int           checked = 0;
  int           fast = 0;
  int           slow = 0;
  int           longest = 0;
  int           wide = 0;
  int           cycle = 0;
  // +full_rate: beats without gaps and a start every 11 cycles, as in the lane's
  // sample loop, and then every value must take exactly 5 cycles
  bit           full_rate;
  // +slow_source: long gaps between beats, so that the decoder waits for bits in every step
  bit           slow_source;

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    full_rate = $test$plusargs("full_rate");
    slow_source = $test$plusargs("slow_source");
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/beats.hex"}, beat_words);
    $readmemh({folder, "/commands.hex"}, command_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
  end

  // codestream beats with random gaps
  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_last = 1'b0;
    in_desc = 1'b0;
    wait (!rst);
    for (int b = 0; b < int'(counts[2]); b++) begin
      while (($urandom % 3 == 0) && !full_rate) begin
        @(posedge clk);
      end
      if (slow_source) begin
        repeat ($urandom % 96) @(posedge clk);
      end
      in_valid <= 1'b1;
      in_desc <= beat_words[b][145];
      in_last <= beat_words[b][144];
      in_keep <= beat_words[b][143:128];
      in_data <= beat_words[b][127:0];
      @(posedge clk);
      while (!in_ready) begin
        @(posedge clk);
      end
      in_valid <= 1'b0;
    end
  end

  // commands and checks
  initial begin
    int          latency;
    logic [1:0]  op;
    logic [31:0] expected_value;
    logic        expected_flag;
    logic [7:0]  expected_reason;
    int          last_start;

    lane_start = 1'b0;
    lane_op = '0;
    lane_cluster = '0;
    lane_dist_width = '0;
    setup_active = 1'b0;
    setup_start = 1'b0;
    setup_op = '0;
    setup_cluster = '0;
    bc_cfg_we = 1'b0;
    bc_cfg_addr = '0;
    bc_cfg_data = '0;
    bc_table_we = 1'b0;
    bc_table_addr = '0;
    bc_table_data = '0;
    setup_table_ce = 1'b0;
    setup_table_we = 1'b0;
    setup_table_addr = '0;
    setup_table_wdata = '0;
    repeat (4) tick();
    rst <= 1'b0;
    tick();

    // registers, then tables over both write ports
    for (int c = 0; c < int'(counts[0]); c++) begin
      bc_cfg_we <= 1'b1;
      bc_cfg_addr <= config_words[c][21:16];
      bc_cfg_data <= config_words[c][15:0];
      tick();
    end
    bc_cfg_we <= 1'b0;
    setup_active <= 1'b1;
    for (int t = 0; t < int'(counts[1]); t++) begin
      if (t % 2 == 0) begin
        bc_table_we <= 1'b1;
        bc_table_addr <= table_words[t][50:40];
        bc_table_data <= table_words[t][38:0];
      end else begin
        setup_table_ce <= 1'b1;
        setup_table_we <= 1'b1;
        setup_table_addr <= table_words[t][50:40];
        setup_table_wdata <= table_words[t][38:0];
      end
      tick();
      bc_table_we <= 1'b0;
      setup_table_ce <= 1'b0;
      setup_table_we <= 1'b0;
    end

    // read back through the setup port
    for (int t = 0; t < int'(counts[1]); t += 7) begin
      setup_table_ce <= 1'b1;
      setup_table_addr <= table_words[t][50:40];
      tick();
      setup_table_ce <= 1'b0;
      if (setup_table_rdata !== table_words[t][38:0]) begin
        $error("table read back at %0h: %0h, expected %0h", table_words[t][50:40], setup_table_rdata, table_words[t][38:0]);
        errors++;
      end
    end
    setup_active <= 1'b0;
    tick();

    while (!sec_active) begin
      tick();
    end

    for (int c = 0; c < int'(counts[3]); c++) begin
      op = command_words[c][25:24];
      expected_flag = expect_words[c][40];
      expected_reason = expect_words[c][39:32];
      expected_value = expect_words[c][31:0];
      while (!sd_ready) begin
        tick();
      end
      if (full_rate) begin
        while ((c > 0) && (cycle - last_start < 11)) begin
          tick();
        end
      end else if ($urandom % 4 == 0) begin
        repeat ($urandom % 12) tick();
      end
      last_start = cycle;

      // the setup port takes some commands
      setup_active <= ($urandom % 5 == 0) && (op != 2'd1);
      lane_start <= 1'b1;
      setup_start <= 1'b1;
      lane_op <= op;
      setup_op <= op;
      lane_cluster <= command_words[c][20:16];
      setup_cluster <= command_words[c][20:16];
      lane_dist_width <= command_words[c][15:0];
      tick();
      lane_start <= 1'b0;
      setup_start <= 1'b0;
      lane_cluster <= 5'($urandom);
      setup_cluster <= 5'($urandom);
      latency = 1;
      while (!sd_done) begin
        tick();
        latency++;
        if (latency > 200) begin
          $fatal(1, "command %0d: no done", c);
        end
      end
      setup_active <= 1'b0;
      if (op == 2'd0) begin
        if (latency > longest) begin
          longest = latency;
        end
        if (latency == 5) begin
          fast++;
        end else begin
          slow++;
        end
        if ((latency < 5) || (full_rate && (latency != 5))) begin
          $error("command %0d: done after %0d cycles", c, latency);
          errors++;
        end
        if (expect_words[c][41]) begin
          wide++;
        end
      end
      // the vectors never read past the section's end
      if (br_overrun) begin
        $error("command %0d: bit reader overrun", c);
        errors++;
      end
      if ((sd_flag !== expected_flag) || (expected_flag && (sd_reason !== expected_reason)) || (!expected_flag && (sd_value !== expected_value))) begin
        $error("command %0d (op %0d): value %0d flag %b reason %0d, expected value %0d flag %b reason %0d",
               c, op, sd_value, sd_flag, sd_reason, expected_value, expected_flag, expected_reason);
        errors++;
      end
      checked++;
    end

    $display("symdec %s: %0d commands checked, %0d values in 5 cycles, %0d slower (longest %0d), %0d over 32 bits%s, %0d errors",
             folder, checked, fast, slow, longest, wide, full_rate ? " at full rate" : "", errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  // control outputs are known from the first cycle after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({sd_ready, sd_done, sd_flag, sd_consume, sd_consume_bits, in_ready, in_room4, sec_active, br_avail, br_end, br_overrun})) begin
      $error("unknown control output");
      errors++;
    end
  end

  initial begin
    #20000000;
    $fatal(1, "timeout");
  end

endmodule
