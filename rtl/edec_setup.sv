// Setup unit: decodes the global section's MA tree and entropy codes once per pass.
// It reads the section through lane 0's bit reader and symbol decoder, builds the tree's and the
// context map's own codes as scratch in lane 0's table memory, and writes tree nodes, tables and
// configs to every lane on the broadcast bus. Leaves are first written with their context and
// patched with their cluster while the main code's context map is decoded, by scanning lane 0's
// tree memory in node order, which is also leaf order.
module edec_setup
  import edec_pkg::*;
#(
  parameter int unsigned LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        pass_start,
  output logic        setup_active,
  output logic        tables_ready,
  output logic        setup_failed,
  output logic [7:0]  setup_reason,

  input  logic        sec_active,
  input  logic [3:0]  sec_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] br_peek,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        br_avail,
  input  logic        br_overrun,
  output logic        setup_consume,
  output logic [5:0]  setup_consume_bits,

  input  logic        sd_ready,
  input  logic        sd_done,
  input  logic [31:0] sd_value,
  input  logic        sd_flag,
  input  logic [7:0]  sd_reason,
  output logic        setup_start,
  output logic [1:0]  setup_op,
  output logic [4:0]  setup_cluster,

  output logic        setup_table_ce,
  output logic        setup_table_we,
  output logic [10:0] setup_table_addr,
  output logic [38:0] setup_table_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0] setup_table_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        setup_tree_ce,
  output logic [7:0]  setup_tree_addr,
  input  logic [33:0] setup_tree_rdata,

  output logic        bc_tree_we,
  output logic [7:0]  bc_tree_addr,
  output logic [33:0] bc_tree_data,
  output logic        bc_table_we,
  output logic [10:0] bc_table_addr,
  output logic [38:0] bc_table_data,
  output logic        bc_cfg_we,
  output logic [5:0]  bc_cfg_addr,
  output logic [15:0] bc_cfg_data
);

  typedef enum logic [5:0] {
    IDLE,
    WAIT_SECTION,
    DEQUANT_BIT,
    DEQUANT_SKIP,
    TREE_FLAG,
    LZ77_BIT,
    MIN_SYMBOL_SELECT,
    MIN_SYMBOL_BITS,
    MIN_LENGTH_SELECT,
    MIN_LENGTH_BITS,
    CONFIG_SPLIT,
    CONFIG_MSB,
    CONFIG_LSB,
    MAP_CHECK,
    MAP_KIND,
    MAP_WIDTH,
    MAP_ENTRY,
    MAP_MTF_BIT,
    MAP_VALUE,
    PATCH_READ,
    PATCH_WAIT,
    MAP_END,
    PREFIX_BIT,
    LOG_ALPHA,
    SIZE_BIT,
    SIZE_WIDTH,
    SIZE_EXTRA,
    SIZE_NEXT,
    PREFIX_BUILD,
    PREFIX_WAIT,
    CONFIG_NEXT,
    CODE_WORDS,
    HISTOGRAM,
    HISTOGRAM_WAIT,
    ALIAS,
    ALIAS_WAIT,
    CODE_NEXT,
    DRAIN,
    SYMBOL,
    TREE_NODE,
    TREE_WRITE,
    FINISH,
    FAILED,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    CODE_TREE,
    CODE_MAP,
    CODE_MAIN
  } code_t;

  typedef enum logic [2:0] {
    AFTER_TREE_INIT,
    AFTER_NODE,
    AFTER_LEAF,
    AFTER_TREE_CHECK,
    AFTER_MAP_INIT,
    AFTER_MAP_VALUE,
    AFTER_MAP_CHECK
  } after_t;

  state_t      state;
  code_t       code;
  code_t       outer_code;
  after_t      after;

  // code header
  logic [7:0]  contexts;
  logic        lz77_enabled;
  logic [15:0] min_symbol;
  logic [8:0]  min_length;
  logic [11:0] length_config;
  logic        config_lz77;
  logic [3:0]  config_alpha;
  logic [3:0]  split;
  logic [3:0]  msb;
  logic [3:0]  log_alpha;
  logic        prefix;
  logic [3:0]  size_width;
  logic [6:0]  size_value;
  logic        size_big;
  logic [5:0]  clusters;
  logic [5:0]  cluster;
  logic [1:0]  word;
  logic [2:0]  drain;
  logic [1:0]  skip_count;

  // context map
  logic        map_mtf;
  logic [1:0]  map_width;
  logic [7:0]  map_index;
  logic [4:0]  map_raw;
  logic [4:0]  map_small;
  logic        raw_big;
  logic        raw_over;
  logic [4:0]  map_value;
  logic        map_big;
  logic        map_over;
  logic [31:0] map_used;
  logic [4:0]  map_max;
  logic [4:0]  distance_cluster;
  logic [5:0][2:0] tree_map;
  logic [31:0][4:0] mtf_list;

  // tree
  logic [8:0]  node_count;
  logic [8:0]  pending;
  logic [7:0]  leaf_count;
  logic [2:0]  field;
  logic [8:0]  property_plus;
  logic [12:0] leaf_field [4];
  logic        leaf_range;
  logic [7:0]  patch_index;
  logic [LATENCY-1:0] patch_pipe;

  // flags
  logic        fail;
  logic [7:0]  fail_reason;
  logic        fail_before;
  logic        overrun_before;

  // raw bit reads
  logic        bits_request;
  logic [5:0]  bits_count;
  logic        bits_done;
  logic [15:0] bits_value;
  logic        bits_empty;
  logic        main_bits_request;
  logic [5:0]  main_bits_count;

  // symbol requests
  logic        symbol_pending;
  logic        symbol_done;
  logic [31:0] symbol_value;
  logic [1:0]  symbol_op;
  logic [2:0]  symbol_context;

  // table builders
  logic        hist_start;
  logic        hist_busy;
  logic        hist_error;
  logic [8:0]  hist_length;
  logic        hist_single;
  logic [7:0]  hist_single_symbol;
  logic        hist_bits_request;
  logic [5:0]  hist_bits_count;
  logic        hist_read;
  logic [10:0] hist_read_address;
  logic        hist_write;
  logic [10:0] hist_write_address;
  logic [38:0] hist_write_data;

  logic        prefix_start;
  logic        prefix_busy;
  logic        prefix_error;
  logic        prefix_bits_request;
  logic [5:0]  prefix_bits_count;
  logic        prefix_read;
  logic [10:0] prefix_read_address;
  logic        prefix_write;
  logic [10:0] prefix_write_address;
  logic [38:0] prefix_write_data;
  logic        header_write;
  logic [10:0] header_write_address;
  logic [38:0] header_write_data;

  logic        alias_start;
  logic        alias_busy;
  logic        alias_error;
  logic        alias_read;
  logic [10:0] alias_read_address;
  logic        alias_write;
  logic [10:0] alias_write_address;
  logic [38:0] alias_write_data;

  logic [10:0] cluster_base;
  logic [12:0] table_read_frequency;
  logic [13:0] table_read_low;
  logic        builder_reset;
  logic [33:0] tree_read_data;

  // broadcast requests
  logic        tree_write;
  logic [7:0]  tree_write_address;
  logic [33:0] tree_write_data;
  logic        cfg_write;
  logic [5:0]  cfg_write_address;
  logic [15:0] cfg_write_data;
  logic        tree_read;

  function automatic logic [2:0] ceil_log2(input logic [4:0] value);
    if (value <= 5'd1) begin
      ceil_log2 = 3'd0;
    end else if (value <= 5'd2) begin
      ceil_log2 = 3'd1;
    end else if (value <= 5'd4) begin
      ceil_log2 = 3'd2;
    end else if (value <= 5'd8) begin
      ceil_log2 = 3'd3;
    end else begin
      ceil_log2 = 3'd4;
    end
  endfunction

  // raw bit port of lane 0
  // The consume request comes from a flop and completes in the cycle in which lane 0 shows
  // br_avail, so a read takes two cycles. The peek is used straight from lane 0's flops.
  assign bits_request = hist_busy ? hist_bits_request : (prefix_busy ? prefix_bits_request : main_bits_request);
  assign bits_count = hist_busy ? hist_bits_count : (prefix_busy ? prefix_bits_count : main_bits_count);
  assign bits_done = (setup_consume && br_avail) || bits_empty;
  assign bits_value = bits_empty ? 16'd0 : (br_peek[15:0] & ~(16'hfffe << (setup_consume_bits - 6'd1)));

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      setup_consume <= 1'b0;
      setup_consume_bits <= '0;
      bits_empty <= 1'b0;
    end else if (bits_done) begin
      setup_consume <= 1'b0;
      bits_empty <= 1'b0;
    end else if (bits_request && !setup_consume && !bits_empty && !fail) begin
      setup_consume <= (bits_count != 6'd0);
      setup_consume_bits <= bits_count;
      bits_empty <= (bits_count == 6'd0);
    end
  end

  // symbol decoder port of lane 0
  logic [4:0]  cluster_next;

  always_comb begin
    case (symbol_context)
      3'd0: cluster_next = {2'b00, tree_map[0]};
      3'd1: cluster_next = {2'b00, tree_map[1]};
      3'd2: cluster_next = {2'b00, tree_map[2]};
      3'd3: cluster_next = {2'b00, tree_map[3]};
      3'd4: cluster_next = {2'b00, tree_map[4]};
      3'd5: cluster_next = {2'b00, tree_map[5]};
      default: cluster_next = 5'd0;
    endcase
    if (code == CODE_MAP) begin
      cluster_next = 5'd0;
    end
  end

  // the context settles a cycle before the strobe rises, so the cluster can come from a flop
  always_ff @(posedge clk) begin
    setup_cluster <= cluster_next;
  end

  assign setup_op = symbol_op;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      setup_start <= 1'b0;
      symbol_pending <= 1'b0;
      symbol_done <= 1'b0;
      symbol_value <= '0;
    end else begin
      symbol_done <= 1'b0;
      if (state == SYMBOL && !symbol_pending && !symbol_done && !fail) begin
        setup_start <= 1'b1;
        symbol_pending <= 1'b1;
      end else if ((setup_start && sd_ready) || fail) begin
        setup_start <= 1'b0;
      end
      if (symbol_pending && !setup_start && sd_done) begin
        symbol_pending <= 1'b0;
        symbol_done <= !sd_flag;
        symbol_value <= sd_value;
      end
    end
  end

  // table builders
  assign cluster_base = {5'd0, cluster} << log_alpha;

  edec_setup_hist #(
    .LATENCY(LATENCY)
  ) u_hist (
    .clk(clk),
    .rst(builder_reset),
    .start(hist_start),
    .base(cluster_base),
    .log_alpha(log_alpha),
    .busy(hist_busy),
    .error(hist_error),
    .length(hist_length),
    .single(hist_single),
    .single_symbol(hist_single_symbol),
    .bits_request(hist_bits_request),
    .bits_count(hist_bits_count),
    .bits_done(bits_done),
    .bits_value(bits_value[12:0]),
    .bits_peek(br_peek[6:0]),
    .read_enable(hist_read),
    .read_address(hist_read_address),
    .read_data(table_read_low),
    .write_enable(hist_write),
    .write_address(hist_write_address),
    .write_data(hist_write_data)
  );

  edec_setup_prefix #(
    .LATENCY(LATENCY)
  ) u_prefix (
    .clk(clk),
    .rst(builder_reset),
    .start(prefix_start),
    .base(cluster_base),
    .lz77_enabled(lz77_enabled && (code == CODE_MAIN)),
    .min_symbol(min_symbol),
    .length_config(length_config),
    .busy(prefix_busy),
    .error(prefix_error),
    .bits_request(prefix_bits_request),
    .bits_count(prefix_bits_count),
    .bits_done(bits_done),
    .bits_value(bits_value[5:0]),
    .bits_peek(br_peek[4:0]),
    .read_enable(prefix_read),
    .read_address(prefix_read_address),
    .read_data(table_read_low[11:0]),
    .write_enable(prefix_write),
    .write_address(prefix_write_address),
    .write_data(prefix_write_data)
  );

  edec_setup_alias #(
    .LATENCY(LATENCY)
  ) u_alias (
    .clk(clk),
    .rst(builder_reset),
    .start(alias_start),
    .base(cluster_base),
    .log_alpha(log_alpha),
    .length(hist_length),
    .single(hist_single),
    .single_symbol(hist_single_symbol),
    .busy(alias_busy),
    .error(alias_error),
    .read_enable(alias_read),
    .read_address(alias_read_address),
    .read_frequency(table_read_frequency),
    .write_enable(alias_write),
    .write_address(alias_write_address),
    .write_data(alias_write_data)
  );

  // main sequence
  logic [20:0] unpacked;
  logic [31:0] magnitude;
  logic        negative;
  logic [20:0] split_value;
  logic [12:0] leaf_offset;
  logic        leaf_bad;
  logic [7:0]  left_child;
  logic [4:0]  mtf_out;
  logic [31:0] used_target;

  // signed unpacking of the value just decoded, then saturation to 21 bits for split values
  assign negative = symbol_value[0];
  assign magnitude = {1'b0, symbol_value[31:1]} + {31'd0, symbol_value[0]};
  assign unpacked = negative ? (21'd0 - magnitude[20:0]) : magnitude[20:0];

  always_comb begin
    if (!negative && (magnitude > 32'h000f_ffff)) begin
      split_value = 21'h0f_ffff;
    end else if (negative && (magnitude > 32'h0010_0000)) begin
      split_value = 21'h10_0000;
    end else begin
      split_value = unpacked;
    end
  end

  // leaf fields keep the signed-unpacked offset, the others their low bits, and one range flag
  logic [31:0] field_limit;
  logic        field_over;

  always_comb begin
    case (field[1:0])
      2'd0: field_limit = 32'd13;
      2'd1: field_limit = negative ? 32'd4096 : 32'd4095;
      default: field_limit = 32'd15;
    endcase
  end

  assign field_over = (field[1:0] == 2'd1) ? (magnitude > field_limit) : (symbol_value > field_limit);
  assign leaf_offset = leaf_field[1];
  assign leaf_bad = leaf_range;
  assign left_child = 8'(node_count + pending + 9'd1);

  assign mtf_out = mtf_list[map_raw];
  assign used_target = (32'd2 << map_max) - 32'd1;
  assign map_small = map_raw[4:0];

  always_comb begin
    main_bits_request = 1'b0;
    main_bits_count = 6'd1;
    case (state)
      DEQUANT_BIT, TREE_FLAG, LZ77_BIT, MAP_KIND, MAP_MTF_BIT, PREFIX_BIT, SIZE_BIT: begin
        main_bits_request = 1'b1;
      end
      SIZE_WIDTH: begin
        main_bits_request = 1'b1;
        main_bits_count = 6'd4;
      end
      SIZE_EXTRA: begin
        main_bits_request = 1'b1;
        main_bits_count = {2'd0, size_width};
      end
      DEQUANT_SKIP: begin
        main_bits_request = 1'b1;
        main_bits_count = 6'd16;
      end
      MIN_SYMBOL_SELECT, MIN_LENGTH_SELECT, MAP_WIDTH, LOG_ALPHA: begin
        main_bits_request = 1'b1;
        main_bits_count = 6'd2;
      end
      MIN_SYMBOL_BITS: begin
        main_bits_request = 1'b1;
        main_bits_count = 6'd15;
      end
      MIN_LENGTH_BITS: begin
        main_bits_request = 1'b1;
        main_bits_count = (min_length == 9'd5) ? 6'd2 : 6'd8;
      end
      CONFIG_SPLIT: begin
        main_bits_request = 1'b1;
        main_bits_count = {3'd0, ceil_log2({1'b0, config_alpha} + 5'd1)};
      end
      CONFIG_MSB: begin
        main_bits_request = 1'b1;
        main_bits_count = {3'd0, ceil_log2({1'b0, split} + 5'd1)};
      end
      CONFIG_LSB: begin
        main_bits_request = 1'b1;
        main_bits_count = {3'd0, ceil_log2({1'b0, split - msb} + 5'd1)};
      end
      MAP_ENTRY: begin
        main_bits_request = 1'b1;
        main_bits_count = {4'd0, map_width};
      end
      default: begin
        main_bits_request = 1'b0;
      end
    endcase
  end

  // config words
  always_comb begin
    cfg_write = 1'b0;
    cfg_write_address = {1'b0, cluster[4:0]};
    cfg_write_data = {4'd0, bits_value[3:0], msb, split};
    if ((state == CONFIG_LSB) && bits_done && !config_lz77) begin
      cfg_write = ({2'b00, bits_value[3:0]} + {2'b00, msb}) <= {2'b00, split};
    end else if ((state == CONFIG_SPLIT) && bits_done && !config_lz77 && (bits_value[3:0] == config_alpha)) begin
      cfg_write = 1'b1;
      cfg_write_data = {12'd0, bits_value[3:0]};
    end else if (state == CODE_WORDS) begin
      cfg_write = 1'b1;
      cfg_write_address = {4'b1000, word};
      case (word)
        2'd0: cfg_write_data = {3'd0, distance_cluster, 2'b00, lz77_enabled && (code == CODE_MAIN), prefix, prefix ? 4'd15 : log_alpha};
        2'd1: cfg_write_data = (code == CODE_MAIN) ? min_symbol : 16'd0;
        2'd2: cfg_write_data = (code == CODE_MAIN) ? {7'd0, min_length} : 16'd0;
        default: cfg_write_data = (code == CODE_MAIN) ? {4'd0, length_config} : 16'd0;
      endcase
    end
  end

  // alphabet sizes and configs of prefix clusters wait in entries 5 and 6 of each cluster
  always_comb begin
    header_write = 1'b0;
    header_write_address = cluster_base | 11'd6;
    header_write_data = {27'd0, cfg_write_data[11:0]};
    if (prefix && cfg_write && (state != CODE_WORDS)) begin
      header_write = 1'b1;
    end else if ((state == SIZE_NEXT) && !size_big) begin
      header_write = 1'b1;
      header_write_address = cluster_base | 11'd5;
      header_write_data = {32'd0, size_value};
    end
  end

  // tree nodes
  always_comb begin
    tree_write = (state == TREE_WRITE);
    tree_write_address = node_count[7:0];
    if (property_plus == 9'd0) begin
      tree_write_data = {1'b1, leaf_count, leaf_field[0][3:0], leaf_field[2][3:0], leaf_field[3][3:0], leaf_offset};
    end else begin
      tree_write_data = {1'b0, (property_plus > 9'd15) ? 4'd15 : 4'(property_plus - 9'd1), split_value, left_child};
    end
    if (state == PATCH_WAIT) begin
      tree_write = patch_pipe[LATENCY-1] && tree_read_data[NODE_LEAF_BIT];
      tree_write_address = patch_index;
      tree_write_data = {tree_read_data[33], 3'd0, map_value, tree_read_data[24:0]};
    end
  end

  assign tree_read = (state == PATCH_READ);

  assign hist_start = (state == HISTOGRAM);
  assign alias_start = (state == ALIAS);
  assign prefix_start = (state == PREFIX_BUILD);
  assign builder_reset = rst || pass_start || fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      code <= CODE_TREE;
      outer_code <= CODE_TREE;
      after <= AFTER_TREE_INIT;
      contexts <= '0;
      lz77_enabled <= 1'b0;
      min_symbol <= '0;
      min_length <= '0;
      length_config <= '0;
      config_lz77 <= 1'b0;
      config_alpha <= '0;
      split <= '0;
      msb <= '0;
      log_alpha <= 4'd5;
      prefix <= 1'b0;
      size_width <= '0;
      size_value <= '0;
      size_big <= 1'b0;
      clusters <= '0;
      cluster <= '0;
      word <= '0;
      drain <= '0;
      skip_count <= '0;
      map_mtf <= 1'b0;
      map_width <= '0;
      map_index <= '0;
      map_raw <= '0;
      map_value <= '0;
      map_big <= 1'b0;
      map_over <= 1'b0;
      map_used <= '0;
      map_max <= '0;
      distance_cluster <= '0;
      tree_map <= '0;
      mtf_list <= '0;
      node_count <= '0;
      pending <= '0;
      leaf_count <= '0;
      field <= '0;
      property_plus <= '0;
      leaf_field[0] <= '0;
      leaf_field[1] <= '0;
      leaf_field[2] <= '0;
      leaf_field[3] <= '0;
      leaf_range <= 1'b0;
      raw_big <= 1'b0;
      raw_over <= 1'b0;
      patch_index <= '0;
      patch_pipe <= '0;
      symbol_op <= '0;
      symbol_context <= '0;
      fail <= 1'b0;
      fail_reason <= '0;
      setup_active <= 1'b0;
      tables_ready <= 1'b0;
      setup_failed <= 1'b0;
      setup_reason <= '0;
    end else if (pass_start) begin
      state <= WAIT_SECTION;
      setup_active <= 1'b1;
      tables_ready <= 1'b0;
      setup_failed <= 1'b0;
      setup_reason <= '0;
      fail <= 1'b0;
      fail_reason <= '0;
    end else begin
      if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end

      case (state)
        IDLE: begin
          state <= IDLE;
        end

        WAIT_SECTION: begin
          if (sec_active) begin
            state <= DEQUANT_BIT;
            if (sec_kind != SECTION_GLOBAL) begin
              fail <= 1'b1;
              fail_reason <= REASON_UNSUPPORTED;
            end
          end
        end

        // LfChannelDequantization, three 16-bit values unless all_default
        DEQUANT_BIT: begin
          if (bits_done) begin
            skip_count <= '0;
            state <= bits_value[0] ? TREE_FLAG : DEQUANT_SKIP;
          end
        end

        DEQUANT_SKIP: begin
          if (bits_done) begin
            skip_count <= skip_count + 2'd1;
            if (skip_count == 2'd2) begin
              state <= TREE_FLAG;
            end
          end
        end

        TREE_FLAG: begin
          if (bits_done) begin
            if (!bits_value[0]) begin
              fail <= 1'b1;
              fail_reason <= REASON_LOCAL_TREE;
            end
            code <= CODE_TREE;
            contexts <= 8'd6;
            state <= LZ77_BIT;
          end
        end

        // entropy code header
        LZ77_BIT: begin
          if (bits_done) begin
            if (code != CODE_MAP) begin
              lz77_enabled <= bits_value[0];
            end
            if (bits_value[0] && (code != CODE_MAIN)) begin
              fail <= 1'b1;
              fail_reason <= REASON_UNSUPPORTED;
            end
            state <= bits_value[0] ? MIN_SYMBOL_SELECT : MAP_CHECK;
          end
        end

        MIN_SYMBOL_SELECT: begin
          if (bits_done) begin
            case (bits_value[1:0])
              2'd0: min_symbol <= 16'd224;
              2'd1: min_symbol <= 16'd512;
              2'd2: min_symbol <= 16'd4096;
              default: min_symbol <= 16'd8;
            endcase
            state <= (bits_value[1:0] == 2'd3) ? MIN_SYMBOL_BITS : MIN_LENGTH_SELECT;
          end
        end

        MIN_SYMBOL_BITS: begin
          if (bits_done) begin
            min_symbol <= bits_value[15:0] + 16'd8;
            state <= MIN_LENGTH_SELECT;
          end
        end

        MIN_LENGTH_SELECT: begin
          if (bits_done) begin
            case (bits_value[1:0])
              2'd0: min_length <= 9'd3;
              2'd1: min_length <= 9'd4;
              2'd2: min_length <= 9'd5;
              default: min_length <= 9'd9;
            endcase
            state <= bits_value[1] ? MIN_LENGTH_BITS : CONFIG_SPLIT;
            config_lz77 <= 1'b1;
            config_alpha <= 4'd8;
          end
        end

        MIN_LENGTH_BITS: begin
          if (bits_done) begin
            min_length <= min_length + bits_value[8:0];
            state <= CONFIG_SPLIT;
          end
        end

        // hybrid integer config, for the LZ77 length or for a cluster
        CONFIG_SPLIT: begin
          if (bits_done) begin
            split <= bits_value[3:0];
            msb <= '0;
            if (bits_value[3:0] != config_alpha) begin
              state <= CONFIG_MSB;
            end else if (config_lz77) begin
              length_config <= {8'd0, bits_value[3:0]};
              contexts <= contexts + 8'd1;
              state <= MAP_CHECK;
            end else begin
              state <= CONFIG_NEXT;
            end
          end
        end

        CONFIG_MSB: begin
          if (bits_done) begin
            msb <= bits_value[3:0];
            if (bits_value[3:0] > split) begin
              fail <= 1'b1;
              fail_reason <= REASON_UNSUPPORTED;
            end
            state <= CONFIG_LSB;
          end
        end

        CONFIG_LSB: begin
          if (bits_done) begin
            if (({2'b00, bits_value[3:0]} + {2'b00, msb}) > {2'b00, split}) begin
              fail <= 1'b1;
              fail_reason <= REASON_UNSUPPORTED;
            end
            if (config_lz77) begin
              length_config <= {bits_value[3:0], msb, split};
              contexts <= contexts + 8'd1;
              state <= MAP_CHECK;
            end else begin
              state <= CONFIG_NEXT;
            end
          end
        end

        // context map
        MAP_CHECK: begin
          config_lz77 <= 1'b0;
          if (code != CODE_MAP) begin
            map_index <= '0;
            map_used <= '0;
            map_max <= '0;
            map_big <= 1'b0;
            map_over <= 1'b0;
            map_mtf <= 1'b0;
            patch_index <= '0;
            distance_cluster <= '0;
          end
          if ((code != CODE_MAP) && (contexts > 8'd1)) begin
            state <= MAP_KIND;
          end else begin
            clusters <= 6'd1;
            if (code == CODE_TREE) begin
              tree_map <= '0;
            end
            state <= PREFIX_BIT;
          end
        end

        MAP_KIND: begin
          if (bits_done) begin
            state <= bits_value[0] ? MAP_WIDTH : MAP_MTF_BIT;
          end
        end

        MAP_WIDTH: begin
          if (bits_done) begin
            map_width <= bits_value[1:0];
            state <= MAP_ENTRY;
          end
        end

        MAP_ENTRY: begin
          if (bits_done) begin
            map_raw <= bits_value[4:0];
            raw_big <= 1'b0;
            raw_over <= 1'b0;
            state <= MAP_VALUE;
          end
        end

        MAP_MTF_BIT: begin
          if (bits_done) begin
            map_mtf <= bits_value[0];
            for (int i = 0; i < 32; i++) begin
              mtf_list[i] <= 5'(i);
            end
            outer_code <= code;
            code <= CODE_MAP;
            state <= LZ77_BIT;
          end
        end

        MAP_VALUE: begin
          map_value <= map_mtf ? mtf_out : map_small;
          if (raw_over) begin
            map_over <= 1'b1;
          end
          if (raw_big) begin
            map_big <= 1'b1;
          end else begin
            map_used[map_mtf ? mtf_out : map_small] <= 1'b1;
            if ((map_mtf ? mtf_out : map_small) > map_max) begin
              map_max <= map_mtf ? mtf_out : map_small;
            end
          end
          if (map_mtf && !raw_big) begin
            mtf_list[0] <= mtf_out;
            for (int i = 1; i < 32; i++) begin
              if (5'(i) <= map_small) begin
                mtf_list[i] <= mtf_list[i-1];
              end
            end
          end
          if (((outer_code == CODE_TREE) && (code == CODE_MAP)) || (code == CODE_TREE)) begin
            if (map_index < 8'd6) begin
              tree_map[map_index[2:0]] <= map_mtf ? mtf_out[2:0] : map_small[2:0];
            end
            state <= MAP_END;
          end else if (lz77_enabled && (map_index + 8'd1 == contexts)) begin
            distance_cluster <= map_mtf ? mtf_out : map_raw[4:0];
            state <= MAP_END;
          end else begin
            state <= PATCH_READ;
          end
        end

        // patch the next leaf, found by scanning the nodes in order
        PATCH_READ: begin
          patch_pipe <= {{(LATENCY - 1){1'b0}}, 1'b1};
          state <= PATCH_WAIT;
        end

        PATCH_WAIT: begin
          patch_pipe <= patch_pipe << 1;
          if (patch_pipe[LATENCY-1]) begin
            patch_index <= patch_index + 8'd1;
            state <= tree_read_data[NODE_LEAF_BIT] ? MAP_END : PATCH_READ;
          end
        end

        // next context, or the end of the map
        MAP_END: begin
          map_index <= map_index + 8'd1;
          if (map_index + 8'd1 < contexts) begin
            if (code == CODE_MAP) begin
              symbol_op <= 2'd0;
              after <= AFTER_MAP_VALUE;
              state <= SYMBOL;
            end else begin
              state <= MAP_ENTRY;
            end
          end else if (code == CODE_MAP) begin
            symbol_op <= 2'd2;
            after <= AFTER_MAP_CHECK;
            state <= SYMBOL;
          end else begin
            state <= PREFIX_BIT;
            clusters <= {1'b0, map_max} + 6'd1;
            if (map_over) begin
              fail <= 1'b1;
              fail_reason <= REASON_UNSUPPORTED;
            end else if (map_big && (code == CODE_MAIN)) begin
              fail <= 1'b1;
              fail_reason <= REASON_TABLE_SIZE;
            end else if (map_big || (map_used != used_target)) begin
              fail <= 1'b1;
              fail_reason <= REASON_UNSUPPORTED;
            end
          end
        end

        // code body
        PREFIX_BIT: begin
          if (bits_done) begin
            prefix <= bits_value[0];
            cluster <= '0;
            if (bits_value[0]) begin
              log_alpha <= 4'd6;
              config_alpha <= 4'd15;
              state <= CONFIG_SPLIT;
            end else begin
              state <= LOG_ALPHA;
            end
          end
        end

        LOG_ALPHA: begin
          if (bits_done) begin
            log_alpha <= 4'd5 + {2'b00, bits_value[1:0]};
            cluster <= '0;
            config_alpha <= 4'd5 + {2'b00, bits_value[1:0]};
            state <= CONFIG_SPLIT;
            if ((code == CODE_MAIN) && (({8'd0, clusters} << (4'd5 + {2'b00, bits_value[1:0]})) > 14'd2048)) begin
              fail <= 1'b1;
              fail_reason <= REASON_TABLE_SIZE;
            end
          end
        end

        CONFIG_NEXT: begin
          if (cluster + 6'd1 == clusters) begin
            cluster <= '0;
            word <= '0;
            state <= CODE_WORDS;
          end else begin
            cluster <= cluster + 6'd1;
            state <= CONFIG_SPLIT;
          end
        end

        CODE_WORDS: begin
          word <= word + 2'd1;
          if (word == 2'd3) begin
            state <= prefix ? SIZE_BIT : HISTOGRAM;
          end
        end

        // prefix alphabet sizes, all clusters before any code
        // A size is 1 + 2^n + u(n), so it is above 64 exactly when n is 6 or more.
        SIZE_BIT: begin
          if (bits_done) begin
            size_value <= 7'd1;
            size_big <= 1'b0;
            state <= bits_value[0] ? SIZE_WIDTH : SIZE_NEXT;
          end
        end

        SIZE_WIDTH: begin
          if (bits_done) begin
            size_width <= bits_value[3:0];
            size_big <= (bits_value[3:0] >= 4'd6);
            size_value <= 7'd1 + (7'd1 << bits_value[2:0]);
            state <= SIZE_EXTRA;
          end
        end

        SIZE_EXTRA: begin
          if (bits_done) begin
            size_value <= size_value + {2'd0, bits_value[4:0]};
            state <= SIZE_NEXT;
          end
        end

        SIZE_NEXT: begin
          if (size_big) begin
            fail <= 1'b1;
            fail_reason <= REASON_PREFIX_CODE;
          end
          if (cluster + 6'd1 == clusters) begin
            cluster <= '0;
            state <= PREFIX_BUILD;
          end else begin
            cluster <= cluster + 6'd1;
            state <= SIZE_BIT;
          end
        end

        PREFIX_BUILD: begin
          state <= PREFIX_WAIT;
        end

        PREFIX_WAIT: begin
          if (prefix_error) begin
            fail <= 1'b1;
            fail_reason <= REASON_UNSUPPORTED;
          end else if (!prefix_busy) begin
            state <= CODE_NEXT;
          end
        end

        HISTOGRAM: begin
          state <= HISTOGRAM_WAIT;
        end

        HISTOGRAM_WAIT: begin
          if (hist_error) begin
            fail <= 1'b1;
            fail_reason <= REASON_UNSUPPORTED;
          end else if (!hist_busy) begin
            state <= ALIAS;
          end
        end

        ALIAS: begin
          state <= ALIAS_WAIT;
        end

        ALIAS_WAIT: begin
          if (alias_error) begin
            fail <= 1'b1;
            fail_reason <= REASON_UNSUPPORTED;
          end else if (!alias_busy) begin
            state <= CODE_NEXT;
          end
        end

        CODE_NEXT: begin
          if (cluster + 6'd1 != clusters) begin
            cluster <= cluster + 6'd1;
            state <= prefix ? PREFIX_BUILD : HISTOGRAM;
          end else begin
            drain <= 3'd4;
            state <= DRAIN;
          end
        end

        // let the broadcast writes land before lane 0 decodes with them
        DRAIN: begin
          if (drain == 3'd0) begin
            case (code)
              CODE_TREE: begin
                symbol_op <= 2'd1;
                after <= AFTER_TREE_INIT;
                state <= SYMBOL;
              end
              CODE_MAP: begin
                symbol_op <= 2'd1;
                after <= AFTER_MAP_INIT;
                state <= SYMBOL;
              end
              default: begin
                state <= FINISH;
              end
            endcase
          end
        end

        // one command to lane 0's symbol decoder
        SYMBOL: begin
          if (symbol_done) begin
            case (after)
              AFTER_TREE_INIT: begin
                node_count <= '0;
                pending <= 9'd1;
                leaf_count <= '0;
                state <= TREE_NODE;
              end
              AFTER_NODE: begin
                property_plus <= (symbol_value > 32'd256) ? 9'd256 : symbol_value[8:0];
                field <= '0;
                leaf_range <= 1'b0;
                if (symbol_value > 32'd256) begin
                  fail <= 1'b1;
                  fail_reason <= REASON_UNSUPPORTED;
                end
                symbol_op <= 2'd0;
                symbol_context <= (symbol_value == 32'd0) ? 3'd2 : 3'd0;
                after <= AFTER_LEAF;
              end
              AFTER_LEAF: begin
                leaf_field[field[1:0]] <= (field[1:0] == 2'd1) ? unpacked[12:0] : symbol_value[12:0];
                if (field_over) begin
                  leaf_range <= 1'b1;
                end
                field <= field + 3'd1;
                symbol_context <= symbol_context + 3'd1;
                if ((property_plus != 9'd0) || (field == 3'd3)) begin
                  state <= TREE_WRITE;
                end
              end
              AFTER_TREE_CHECK: begin
                code <= CODE_MAIN;
                contexts <= leaf_count;
                state <= LZ77_BIT;
              end
              AFTER_MAP_INIT: begin
                symbol_op <= 2'd0;
                after <= AFTER_MAP_VALUE;
              end
              AFTER_MAP_VALUE: begin
                map_raw <= symbol_value[4:0];
                raw_big <= (symbol_value >= 32'd32);
                raw_over <= (symbol_value >= 32'd256);
                state <= MAP_VALUE;
              end
              default: begin
                code <= outer_code;
                state <= MAP_END;
                map_index <= contexts - 8'd1;
              end
            endcase
          end
        end

        // tree
        TREE_NODE: begin
          if (node_count == 9'd256) begin
            fail <= 1'b1;
            fail_reason <= REASON_TREE_SIZE;
          end
          pending <= pending - 9'd1;
          symbol_op <= 2'd0;
          symbol_context <= 3'd1;
          after <= AFTER_NODE;
          state <= SYMBOL;
        end

        TREE_WRITE: begin
          node_count <= node_count + 9'd1;
          if (property_plus == 9'd0) begin
            leaf_count <= leaf_count + 8'd1;
            if (leaf_bad) begin
              fail <= 1'b1;
              fail_reason <= REASON_UNSUPPORTED;
            end
            if (pending == 9'd0) begin
              symbol_op <= 2'd2;
              after <= AFTER_TREE_CHECK;
              state <= SYMBOL;
            end else begin
              state <= TREE_NODE;
            end
          end else begin
            pending <= pending + 9'd2;
            state <= TREE_NODE;
          end
        end

        FINISH: begin
          setup_active <= 1'b0;
          tables_ready <= 1'b1;
          state <= DONE;
        end

        FAILED: begin
          if (drain == 3'd0) begin
            setup_active <= 1'b0;
            tables_ready <= 1'b1;
            setup_failed <= 1'b1;
            setup_reason <= fail_reason;
            state <= DONE;
          end
        end

        default: begin
          state <= state;
        end
      endcase

      // A section keeps its first fault. The checks above may still fire on bits read
      // after it, so their reasons are dropped.
      if (fail) begin
        fail_reason <= fail_reason;
      end

      // faults from the lane and the builders
      // A read past the section's end shows br_overrun one cycle late, when its zero bits may
      // already have tripped another check, so ended-early replaces a fault of the last cycle.
      if (br_overrun && !overrun_before && setup_active && (!fail || !fail_before) && (state != WAIT_SECTION)) begin
        fail <= 1'b1;
        fail_reason <= REASON_ENDED_EARLY;
      end else if (symbol_pending && !setup_start && sd_done && sd_flag && !fail) begin
        fail <= 1'b1;
        fail_reason <= sd_reason;
      end

      if (fail && (state != FAILED) && (state != DONE)) begin
        drain <= 3'd4;
        state <= FAILED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      fail_before <= 1'b0;
      overrun_before <= 1'b0;
    end else begin
      fail_before <= fail;
      overrun_before <= br_overrun;
    end
  end

  // broadcast bus, first register stage
  always_ff @(posedge clk) begin
    if (rst) begin
      bc_tree_we <= 1'b0;
      bc_table_we <= 1'b0;
      bc_cfg_we <= 1'b0;
    end else begin
      bc_tree_we <= tree_write && !fail;
      bc_table_we <= (hist_write || alias_write || prefix_write || header_write) && !fail;
      bc_cfg_we <= cfg_write && !fail;
    end
  end

  always_ff @(posedge clk) begin
    bc_tree_addr <= tree_write_address;
    bc_tree_data <= tree_write_data;
    bc_table_addr <= alias_busy ? alias_write_address : (prefix_busy ? prefix_write_address : (hist_busy ? hist_write_address : header_write_address));
    bc_table_data <= alias_busy ? alias_write_data : (prefix_busy ? prefix_write_data : (hist_busy ? hist_write_data : header_write_data));
    bc_cfg_addr <= cfg_write_address;
    bc_cfg_data <= cfg_write_data;
  end

  // direct reads of lane 0, two register stages to match the broadcast bus
  logic        table_read_stage;
  logic [10:0] table_address_stage;
  logic        tree_read_stage;
  logic [7:0]  tree_address_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_read_stage <= 1'b0;
      setup_table_ce <= 1'b0;
      tree_read_stage <= 1'b0;
      setup_tree_ce <= 1'b0;
    end else begin
      table_read_stage <= hist_read || alias_read || prefix_read;
      setup_table_ce <= table_read_stage;
      tree_read_stage <= tree_read;
      setup_tree_ce <= tree_read_stage;
    end
  end

  always_ff @(posedge clk) begin
    table_address_stage <= alias_busy ? alias_read_address : (prefix_busy ? prefix_read_address : hist_read_address);
    setup_table_addr <= table_address_stage;
    tree_address_stage <= patch_index;
    setup_tree_addr <= tree_address_stage;
    table_read_frequency <= setup_table_rdata[37:25];
    table_read_low <= setup_table_rdata[13:0];
    tree_read_data <= setup_tree_rdata;
  end

  // The tree word is taken LATENCY cycles after its read, two cycles after the read reached lane 0.
  tree_patch_read: assert property (@(posedge clk) disable iff (rst)
    (state == PATCH_WAIT) && patch_pipe[LATENCY-1] |-> $past(setup_tree_ce, 2));

  assign setup_table_we = 1'b0;
  assign setup_table_wdata = '0;

endmodule
