// Setup unit testbench: lane 0's bit reader, symbol decoder and memories as behavioural models
`timescale 1ns / 1ps

module tb_setup;

  localparam int unsigned MAX_BYTES = 8192;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  logic        pass_start;
  logic        setup_active;
  logic        tables_ready;
  logic        setup_failed;
  logic [7:0]  setup_reason;
  logic        sec_active;
  logic [3:0]  sec_kind;
  logic [31:0] br_peek;
  logic        br_avail;
  logic        br_overrun;
  logic        setup_consume;
  logic [5:0]  setup_consume_bits;
  logic        sd_ready;
  logic        sd_done;
  logic [31:0] sd_value;
  logic        sd_flag;
  logic [7:0]  sd_reason;
  logic        setup_start;
  logic [1:0]  setup_op;
  logic [4:0]  setup_cluster;
  logic        setup_table_ce;
  logic        setup_table_we;
  logic [10:0] setup_table_addr;
  logic [38:0] setup_table_wdata;
  logic [38:0] setup_table_rdata;
  logic        setup_tree_ce;
  logic [7:0]  setup_tree_addr;
  logic [33:0] setup_tree_rdata;
  logic        bc_tree_we;
  logic [7:0]  bc_tree_addr;
  logic [33:0] bc_tree_data;
  logic        bc_table_we;
  logic [10:0] bc_table_addr;
  logic [38:0] bc_table_data;
  logic        bc_cfg_we;
  logic [5:0]  bc_cfg_addr;
  logic [15:0] bc_cfg_data;

  always #0.588 clk = ~clk;

  edec_setup dut (.*);

  // case files
  logic [7:0]  section [MAX_BYTES];
  logic [33:0] expect_tree [256];
  logic [39:0] expect_table [2048];
  logic [16:0] expect_cfg [64];
  logic [31:0] params [5];
  logic [31:0] tree_values [4096];
  int          value_index = 0;
  logic        check_values = 1'b0;
  string       folder;
  int          stall_percent;
  int          corrupt;
  string       first_folder;
  logic [31:0] first_params [5];

  // lane column register stage and lane 0's memories
  logic [38:0] table_memory [2048];
  logic [33:0] tree_memory [256];
  logic [15:0] cfg_memory [64];
  logic        stage_tree_we;
  logic [7:0]  stage_tree_addr;
  logic [33:0] stage_tree_data;
  logic        stage_table_we;
  logic [10:0] stage_table_addr;
  logic [38:0] stage_table_data;
  logic        stage_cfg_we;
  logic [5:0]  stage_cfg_addr;
  logic [15:0] stage_cfg_data;
  int          errors = 0;

  always @(posedge clk) begin
    stage_tree_we <= bc_tree_we;
    stage_tree_addr <= bc_tree_addr;
    stage_tree_data <= bc_tree_data;
    stage_table_we <= bc_table_we;
    stage_table_addr <= bc_table_addr;
    stage_table_data <= bc_table_data;
    stage_cfg_we <= bc_cfg_we;
    stage_cfg_addr <= bc_cfg_addr;
    stage_cfg_data <= bc_cfg_data;
    if (stage_table_we) begin
      table_memory[stage_table_addr] <= stage_table_data;
    end
    if (stage_tree_we) begin
      tree_memory[stage_tree_addr] <= stage_tree_data;
    end
    if (stage_cfg_we) begin
      cfg_memory[stage_cfg_addr] <= stage_cfg_data;
    end
    if (setup_table_ce) begin
      setup_table_rdata <= table_memory[setup_table_addr];
    end
    if (setup_tree_ce) begin
      setup_tree_rdata <= tree_memory[setup_tree_addr];
    end
  end

  // single-port rules of lane 0's memories
  always @(posedge clk) begin
    if (stage_table_we && setup_table_ce) begin
      $error("table write and setup read in one cycle");
      errors++;
    end
    if (stage_tree_we && setup_tree_ce) begin
      $error("tree write and setup read in one cycle");
      errors++;
    end
    if ((stage_table_we || stage_cfg_we) && !sd_ready) begin
      $error("table or config write while the symbol decoder is busy");
      errors++;
    end
    if (setup_table_we) begin
      $error("setup wrote lane 0's table directly");
      errors++;
    end
  end

  // bit reader
  int unsigned position;
  int unsigned size_bits;
  int unsigned lfsr = 32'h1234_5678;

  function automatic logic [31:0] peek_at(int unsigned at);
    logic [31:0] word;
    for (int k = 0; k < 32; k++) begin
      if (at + k < size_bits) begin
        word[k] = section[(at + k) >> 3][(at + k) & 7];
      end else begin
        word[k] = 1'b0;
      end
    end
    return word;
  endfunction

  assign br_peek = peek_at(position);

  // the symbol decoder moves a cursor and commits it with the others' nonblocking updates
  int unsigned cursor;
  logic        cursor_overrun;

  function automatic void consume(int unsigned count);
    if (cursor + count > size_bits) begin
      cursor_overrun = 1'b1;
      cursor = size_bits;
    end else begin
      cursor = cursor + count;
    end
  endfunction

  always @(posedge clk) begin
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (setup_consume && br_avail) begin
      if (!sd_ready) begin
        $error("raw read while the symbol decoder is busy");
        errors++;
      end
      cursor = position;
      cursor_overrun = br_overrun;
      consume(setup_consume_bits);
      position <= cursor;
      br_overrun <= cursor_overrun;
    end
    br_avail <= ((lfsr % 100) >= stall_percent);
  end

  // symbol decoder
  int          busy_left;
  logic [1:0]  op_q;
  logic [4:0]  cluster_q;
  logic [31:0] state;

  function automatic logic [31:0] take(int unsigned count);
    logic [31:0] value;
    value = peek_at(cursor) & ((count >= 32) ? 32'hffff_ffff : ((32'd1 << count) - 32'd1));
    consume(count);
    return value;
  endfunction

  // prefix search as the entropy unit does it, on the published cluster layout
  task automatic prefix_token(input logic [4:0] cluster, output int symbol, output logic [5:0] value_code);
    logic [38:0] entry;
    logic [14:0] v;
    logic [14:0] w;
    logic [11:0] record;
    int          length;
    int          k;
    logic [18:0] slot;
    int          base;
    base = int'(cluster) * 64;
    entry = table_memory[base];
    if (entry[36]) begin
      slot = table_memory[base + 32][18:0];
      symbol = slot[5:0];
      value_code = slot[12:7];
      return;
    end
    for (int b = 0; b < 15; b++) begin
      v[14 - b] = peek_at(cursor)[b];
    end
    w = ~v;
    length = 0;
    for (int l = 1; l <= 15; l++) begin
      if (length == 0) begin
        if ((l % 4) == 0) begin
          record = table_memory[base][12 * (l / 4 - 1) +: 12];
        end else begin
          record = table_memory[base + (l / 4) + 1][12 * ((l % 4) - 1) +: 12];
        end
        if ((w >> (15 - l)) >= record[5:0]) begin
          length = l;
          k = ((v >> (15 - l)) + record[11:6]) % 64;
        end
      end
    end
    if (length == 0) begin
      $error("no prefix code length fits");
      errors++;
      k = 0;
    end
    slot = table_memory[base + 32 + (k >> 1)][(k & 1) * 19 +: 19];
    symbol = slot[5:0];
    value_code = slot[12:7];
    consume(length);
  endtask

  task automatic decode_value(input logic [4:0] cluster, output logic [31:0] value, output logic flag);
    logic [3:0]  log_alpha;
    logic [11:0] position_in;
    int          bucket_index;
    int          pos;
    logic [38:0] entry;
    int          cutoff;
    int          alias_symbol;
    int          symbol;
    int          offset;
    int          frequency;
    logic [15:0] config_word;
    int          split_exponent;
    int          msb;
    int          lsb;
    int          nbits;
    logic [31:0] high;
    logic [31:0] low;
    logic [63:0] next;

    log_alpha = cfg_memory[6'h20][3:0];
    if (cfg_memory[6'h20][4]) begin
      logic [5:0] value_code;
      prefix_token(cluster, symbol, value_code);
      config_word = cfg_memory[cluster];
      split_exponent = config_word[3:0];
      msb = config_word[7:4];
      lsb = config_word[11:8];
      if (symbol < (1 << split_exponent)) begin
        nbits = 63;
      end else begin
        nbits = split_exponent - (msb + lsb) + ((symbol - (1 << split_exponent)) >> (msb + lsb));
        nbits = (nbits > 62) ? 62 : nbits;
      end
      if (value_code != 6'(nbits)) begin
        $error("slot nbits code %0d, expected %0d", value_code, nbits);
        errors++;
      end
    end else begin
    position_in = state[11:0];
    bucket_index = position_in >> (12 - log_alpha);
    pos = position_in & ((1 << (12 - log_alpha)) - 1);
    entry = table_memory[(cluster << log_alpha) + bucket_index];
    cutoff = entry[12:0] & ((1 << (13 - log_alpha)) - 1);
    alias_symbol = entry[12:0] >> (13 - log_alpha);
    if (pos < cutoff) begin
      symbol = bucket_index;
      offset = pos;
      frequency = entry[37:25];
    end else begin
      symbol = alias_symbol;
      offset = (entry[24:13] + pos) & 4095;
      frequency = table_memory[(cluster << log_alpha) + alias_symbol][37:25];
    end
    next = frequency * (state >> 12) + offset;
    state = next[31:0];
    if (state < 32'h1_0000) begin
      state = (state << 16) | take(16);
    end
    end
    config_word = cfg_memory[cluster];
    split_exponent = config_word[3:0];
    msb = config_word[7:4];
    lsb = config_word[11:8];
    flag = 1'b0;
    if (symbol < (1 << split_exponent)) begin
      value = symbol;
    end else begin
      nbits = split_exponent - (msb + lsb) + ((symbol - (1 << split_exponent)) >> (msb + lsb));
      if (nbits >= 32) begin
        flag = 1'b1;
        value = 0;
      end else begin
        low = symbol & ((1 << lsb) - 1);
        high = (1 << msb) | ((symbol >> lsb) & ((1 << msb) - 1));
        value = (((high << nbits) | take(nbits)) << lsb) | low;
      end
    end
  endtask

  always @(posedge clk) begin
    sd_done <= 1'b0;
    if (rst) begin
      sd_ready <= 1'b1;
      busy_left = 0;
    end else if (sd_ready && setup_start) begin
      sd_ready <= 1'b0;
      op_q = setup_op;
      cluster_q = setup_cluster;
      busy_left = 5;
    end else if (!sd_ready) begin
      busy_left = busy_left - 1;
      if (busy_left == 0) begin
        cursor = position;
        cursor_overrun = br_overrun;
        sd_flag <= 1'b0;
        sd_reason <= 8'd0;
        if (op_q == 2'd1) begin
          state = cfg_memory[6'h20][4] ? 32'h13_0000 : take(32);
          sd_value <= 32'd0;
        end else if (op_q == 2'd0) begin
          logic [31:0] value;
          logic        flag;
          decode_value(cluster_q, value, flag);
          if (check_values && (dut.code == 2'd0) && (value_index < 4096)) begin
            if (value !== tree_values[value_index]) begin
              $error("tree value %0d: %0d, expected %0d (cluster %0d)", value_index, value, tree_values[value_index], cluster_q);
              errors++;
            end
            value_index++;
          end
          sd_value <= value;
          sd_flag <= flag;
          sd_reason <= flag ? 8'd14 : 8'd0;
        end else begin
          sd_flag <= (state != 32'h13_0000);
          sd_reason <= (state != 32'h13_0000) ? 8'd14 : 8'd0;
        end
        position <= cursor;
        br_overrun <= cursor_overrun;
        sd_done <= 1'b1;
        sd_ready <= 1'b1;
      end
    end
  end

  // run one case
  int cycles;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    if (!$value$plusargs("first=%s", first_folder)) begin
      first_folder = "";
    end
    // an earlier pass on another section, whose result must not matter
    if (first_folder != "") begin
      $readmemh({first_folder, "/params.hex"}, first_params);
      $readmemh({first_folder, "/section.hex"}, section);
      size_bits = first_params[0] * 8;
      position = 0;
      br_overrun = 1'b0;
      pass_start = 1'b0;
      sec_active = 1'b0;
      sec_kind = 4'd0;
      repeat (5) @(posedge clk);
      rst <= 1'b0;
      repeat (3) @(posedge clk);
      pass_start <= 1'b1;
      @(posedge clk);
      pass_start <= 1'b0;
      repeat (4) @(posedge clk);
      sec_active <= 1'b1;
      while (!tables_ready) begin
        @(posedge clk);
      end
      if (setup_reason != first_params[3][7:0]) begin
        $error("first pass: reason %0d, expected %0d", setup_reason, first_params[3]);
        errors++;
      end
      while (!sd_ready) begin
        @(posedge clk);
      end
      sec_active <= 1'b0;
      repeat (3) @(posedge clk);
      value_index = 0;
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/section.hex"}, section);
    $readmemh({folder, "/tree.hex"}, expect_tree);
    $readmemh({folder, "/table.hex"}, expect_table);
    $readmemh({folder, "/cfg.hex"}, expect_cfg);
    $readmemh({folder, "/values.hex"}, tree_values);
    check_values = (params[3] != 32'd12);
    if (corrupt != 0) begin
      expect_table[0][5] = ~expect_table[0][5];
    end
    size_bits = params[0] * 8;
    position <= 0;
    br_overrun <= 1'b0;
    pass_start <= 1'b0;
    sec_active <= 1'b0;
    sec_kind <= 4'd0;
    if (first_folder == "") begin
      for (int i = 0; i < 2048; i++) begin
        table_memory[i] = 39'h55_5555_5555;
      end
      for (int i = 0; i < 256; i++) begin
        tree_memory[i] = 34'h2_aaaa_aaaa;
      end
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    pass_start <= 1'b1;
    @(posedge clk);
    pass_start <= 1'b0;
    repeat (4) @(posedge clk);
    sec_active <= 1'b1;

    cycles = 5;
    while (!tables_ready && cycles < 400000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);

    if (!tables_ready) begin
      $error("setup did not finish");
      errors++;
    end else if (setup_failed != (params[3] != 0) || (setup_failed && (setup_reason != params[3][7:0]))) begin
      $error("reason %0d, expected %0d", setup_failed ? setup_reason : 8'd0, params[3]);
      errors++;
    end else if (!setup_failed) begin
      if (position != params[4]) begin
        $error("bit position %0d, expected %0d", position, params[4]);
        errors++;
      end
      for (int i = 0; i < params[1]; i++) begin
        if (tree_memory[i] !== expect_tree[i]) begin
          $error("node %0d: %h, expected %h", i, tree_memory[i], expect_tree[i]);
          errors++;
        end
      end
      for (int i = 0; i < params[2]; i++) begin
        if (expect_table[i][39] && (table_memory[i] !== expect_table[i][38:0])) begin
          if (errors < 20) begin
            $error("table %0d: %h, expected %h", i, table_memory[i], expect_table[i][38:0]);
          end
          errors++;
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (expect_cfg[i][16] && (cfg_memory[i] !== expect_cfg[i][15:0])) begin
          $error("config %h: %h, expected %h", i, cfg_memory[i], expect_cfg[i][15:0]);
          errors++;
        end
      end
    end
    if (setup_active) begin
      $error("setup_active still high");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s cycles %0d", folder, cycles);
    end else begin
      $error("FAIL %s with %0d errors", folder, errors);
    end
    $finish;
  end

endmodule
