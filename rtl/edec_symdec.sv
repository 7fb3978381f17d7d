// Lane symbol decoder: rANS or prefix codes, hybrid integers and LZ77
//
// One command runs at a time. A value reads the table in its start cycle (loop
// cycle C4), picks the symbol in C5, multiplies in C6, adds in C7 and takes its
// bits in C7 and C8, so it is out in C9. Prefix codes spend the same cycles on a
// three-read search. An LZ77 length token decodes its distance and returns the
// first copied value, and the window gives the rest.
module edec_symdec (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_enable,

  // a registered superset of the cycles in which a start may come
  input  logic        start_possible,

  // lane command port
  input  logic        lane_start,
  input  logic [1:0]  lane_op,
  input  logic [4:0]  lane_cluster,
  input  logic [15:0] lane_dist_width,

  // setup command port
  input  logic        setup_active,
  input  logic        setup_start,
  input  logic [1:0]  setup_op,
  input  logic [4:0]  setup_cluster,

  // result
  output logic        sd_ready,
  output logic        sd_done,
  output logic [31:0] sd_value,
  output logic        sd_flag,
  output logic [7:0]  sd_reason,

  // bit reader
  input  logic [31:0] br_peek,
  input  logic        br_avail,
  output logic        sd_consume,
  output logic [5:0]  sd_consume_bits,

  // broadcast writes
  input  logic        bc_cfg_we,
  input  logic [5:0]  bc_cfg_addr,
  input  logic [15:0] bc_cfg_data,
  input  logic        bc_table_we,
  input  logic [10:0] bc_table_addr,
  input  logic [38:0] bc_table_data,

  // setup access to the table memory
  input  logic        setup_table_ce,
  input  logic        setup_table_we,
  input  logic [10:0] setup_table_addr,
  input  logic [38:0] setup_table_wdata,
  output logic [38:0] setup_table_rdata
);

  import edec_pkg::*;

  localparam logic [1:0] OP_VALUE = 2'd0;
  localparam logic [1:0] OP_INIT = 2'd1;
  localparam logic [31:0] FINAL_STATE = 32'h0013_0000;

  typedef enum logic [3:0] {
    S_IDLE,
    S_READ,
    S_SELECT,
    S_MULTIPLY,
    S_ADD,
    S_BITS,
    S_DISTANCE,
    S_LIMIT,
    S_SUM,
    S_SATURATE,
    S_CLAMP,
    S_LOAD,
    S_COPY,
    S_INIT,
    S_CHECK
  } step_t;

  step_t       step;

  // configuration
  logic        use_prefix;
  logic        lz77_enabled;
  logic [4:0]  distance_cluster;
  logic [15:0] min_symbol;
  logic [15:0] min_length;
  logic [11:0] length_config;
  logic [11:0] read_config;
  logic [1:0]  size_select;

  // command
  logic        start;
  logic [1:0]  start_op;
  logic [4:0]  start_cluster;
  logic        accept;
  logic        issue_first;
  logic        issue_copy;
  logic [4:0]  first_cluster;

  // decoder state
  logic [31:0] state;
  logic [4:0]  cluster;
  logic [7:0]  cluster_parts;
  logic        decoding_distance;
  logic        copying;
  logic [15:0] dist_width;
  logic        fault;
  logic [7:0]  fault_reason;

  // table memory
  logic        table_ce;
  logic        table_we;
  logic [10:0] table_addr;
  logic [38:0] table_wdata;
  logic [38:0] table_rdata;
  logic        decoder_read;
  logic [10:0] decoder_addr;
  logic [10:0] first_addr;
  logic [10:0] select_addr;
  logic [10:0] slot_addr;
  logic        table_step;
  logic        copy_step;

  // ANS fields
  logic [7:0]  bucket_index;
  logic [6:0]  bucket_position;
  logic [7:0]  index_reg;
  logic [6:0]  position_reg;
  logic [7:0]  cutoff;
  logic [7:0]  alias_symbol;
  logic        past_cutoff;
  logic [7:0]  symbol;
  logic [11:0] slot_offset;
  logic [7:0]  symbol_reg;
  logic [11:0] offset_reg;
  logic [22:0] product_high;
  logic [24:0] product_middle;
  logic [23:0] product_low;
  logic [31:0] next_state;

  // prefix fields
  logic [14:0] code_bits;
  logic [14:0] code_reg;
  logic [5:0]  fit_value [16];
  logic [5:0]  index_value [16];
  logic        fits_4;
  logic        fits_8;
  logic        fits_12;
  logic [1:0]  group;
  logic [1:0]  group_reg;
  logic        single_reg;
  logic [5:0]  top_offset;
  logic [5:0]  fit_candidate [3];
  logic [5:0]  index_candidate [4];
  logic [11:0] record [3];
  logic [2:0]  fits;
  logic [1:0]  choice;
  logic [5:0]  chosen_offset;
  logic [3:0]  code_length;
  logic [5:0]  slot_index;
  logic [3:0]  length_reg;
  logic        slot_odd;
  logic [18:0] slot;

  // hybrid integer
  logic        ans_length_symbol;
  logic [7:0]  ans_token;
  logic [5:0]  literal_nbits_code;
  logic [5:0]  length_nbits_code;
  logic [16:0] literal_start;
  logic [4:0]  literal_in_token;
  logic [4:0]  literal_bias;
  logic [16:0] length_start;
  logic [4:0]  length_in_token;
  logic [4:0]  length_bias;
  logic [5:0]  ans_nbits_code;
  logic [7:0]  token_reg;
  logic [5:0]  nbits_code_reg;
  logic        length_symbol_reg;
  logic [7:0]  token;
  logic [5:0]  nbits_code;
  logic        length_symbol;
  logic        direct;
  logic        too_wide;
  logic [4:0]  nbits;
  logic [3:0]  msb_in_token;
  logic [3:0]  lsb_in_token;
  logic [15:0] token_head;
  logic [31:0] value_base;
  logic [31:0] extra_mask;
  logic        renorm_now;
  logic [5:0]  consume_bits_reg;
  logic [5:0]  renorm_bits_reg;
  logic [5:0]  plain_bits;
  logic [5:0]  renorm_bits;

  logic [31:0] base_reg;
  logic [3:0]  lsb_reg;
  logic [4:0]  nbits_reg;
  logic        wide_reg;
  logic        length_reg_flag;
  logic        renorm_reg;

  // early take in C7
  logic        lead_next;
  logic        lead_pending;
  logic        ans_lead;
  logic [5:0]  lead_width;
  logic [15:0] lead_peek;

  logic        bits_step;
  logic [31:0] extra_window;
  logic [31:0] value;
  logic        value_final;
  logic [11:0] distance_value;
  logic [20:0] special_reg;
  logic [9:0]  clamped_reg;
  logic [32:0] length_sum;

  // LZ77
  logic        copy_active;
  logic        copy_load;
  logic [15:0] copy_value;
  logic [15:0] copy_value_reg;
  logic [10:0] decoded_count;
  logic [10:0] distance_reg;
  logic [10:0] clamped_distance;
  logic [23:0] copy_length;
  logic [7:0]  special;
  logic [7:0]  special_pair;
  logic [11:0] plain_distance;
  logic        window_append;

  // registers
  edec_symdec_config u_config (
    .clk(clk),
    .rst(rst),
    .bc_cfg_we(bc_cfg_we),
    .bc_cfg_addr(bc_cfg_addr),
    .bc_cfg_data(bc_cfg_data),
    .size_select(size_select),
    .use_prefix(use_prefix),
    .lz77_enabled(lz77_enabled),
    .distance_cluster(distance_cluster),
    .min_symbol(min_symbol),
    .min_length(min_length),
    .length_config(length_config),
    .read_cluster(cluster),
    .read_config(read_config)
  );

  // command port
  assign start = setup_active ? setup_start : lane_start;
  assign start_op = setup_active ? setup_op : lane_op;
  assign start_cluster = setup_active ? setup_cluster : lane_cluster;
  assign accept = start && (step == S_IDLE);
  assign sd_ready = (step == S_IDLE);

  assign issue_copy = (accept && (start_op == OP_VALUE) && copy_active) || (step == S_COPY);
  assign issue_first = ((accept && (start_op == OP_VALUE) && !copy_active) || (step == S_READ)) && (!use_prefix || br_avail);
  assign first_cluster = (step == S_IDLE) ? start_cluster : cluster;

  // first read: ANS bucket or prefix entry 0
  always_comb begin
    case (size_select)
      2'd0: begin
        bucket_index = {3'd0, state[11:7]};
        bucket_position = state[6:0];
        first_addr = {1'b0, first_cluster, state[11:7]};
      end
      2'd1: begin
        bucket_index = {2'd0, state[11:6]};
        bucket_position = {1'b0, state[5:0]};
        first_addr = {first_cluster, state[11:6]};
      end
      2'd2: begin
        bucket_index = {1'b0, state[11:5]};
        bucket_position = {2'd0, state[4:0]};
        first_addr = {first_cluster[3:0], state[11:5]};
      end
      default: begin
        bucket_index = state[11:4];
        bucket_position = {3'd0, state[3:0]};
        first_addr = {first_cluster[2:0], state[11:4]};
      end
    endcase
    if (use_prefix) begin
      first_addr = {first_cluster, 6'd0};
    end
  end

  for (genvar b = 0; b < 15; b++) begin : g_reverse
    assign code_bits[14 - b] = br_peek[b];
  end

  // ANS symbol select
  always_comb begin
    case (size_select)
      2'd0: begin
        cutoff = table_rdata[7:0];
        alias_symbol = {3'd0, table_rdata[12:8]};
      end
      2'd1: begin
        cutoff = {1'b0, table_rdata[6:0]};
        alias_symbol = {2'd0, table_rdata[12:7]};
      end
      2'd2: begin
        cutoff = {2'd0, table_rdata[5:0]};
        alias_symbol = {1'b0, table_rdata[12:6]};
      end
      default: begin
        cutoff = {3'd0, table_rdata[4:0]};
        alias_symbol = table_rdata[12:5];
      end
    endcase
  end

  assign past_cutoff = ({1'b0, position_reg} >= cutoff);
  assign symbol = past_cutoff ? alias_symbol : index_reg;
  assign slot_offset = past_cutoff ? (table_rdata[24:13] + {5'd0, position_reg}) : {5'd0, position_reg};

  always_comb begin
    case (size_select)
      2'd0: select_addr = {1'b0, cluster, symbol[4:0]};
      2'd1: select_addr = {cluster, symbol[5:0]};
      2'd2: select_addr = {cluster[3:0], symbol[6:0]};
      default: select_addr = {cluster[2:0], symbol[7:0]};
    endcase
    if (use_prefix) begin
      select_addr = {cluster, 3'd0, {1'b0, group} + 3'd1};
    end
  end

  // prefix search values
  for (genvar l = 1; l < 16; l++) begin : g_length
    logic [14:0] fit_top;
    assign fit_top = ~code_reg >> (15 - l);
    assign fit_value[l] = (fit_top > 15'd63) ? 6'd63 : fit_top[5:0];
    assign index_value[l] = 6'(code_reg >> (15 - l));
  end
  assign fit_value[0] = 6'd0;
  assign index_value[0] = 6'd0;

  assign fits_4 = (fit_value[4] >= table_rdata[5:0]);
  assign fits_8 = (fit_value[8] >= table_rdata[17:12]);
  assign fits_12 = (fit_value[12] >= table_rdata[29:24]);
  assign group = fits_4 ? 2'd0 : fits_8 ? 2'd1 : fits_12 ? 2'd2 : 2'd3;

  assign record[0] = table_rdata[11:0];
  assign record[1] = table_rdata[23:12];
  assign record[2] = table_rdata[35:24];
  assign fits[0] = (fit_candidate[0] >= record[0][5:0]);
  assign fits[1] = (fit_candidate[1] >= record[1][5:0]);
  assign fits[2] = (group_reg != 2'd3) && (fit_candidate[2] >= record[2][5:0]);
  assign choice = fits[0] ? 2'd0 : fits[1] ? 2'd1 : fits[2] ? 2'd2 : 2'd3;

  always_comb begin
    case (choice)
      2'd0: chosen_offset = record[0][11:6];
      2'd1: chosen_offset = record[1][11:6];
      2'd2: chosen_offset = record[2][11:6];
      default: chosen_offset = (group_reg == 2'd3) ? record[2][11:6] : top_offset;
    endcase
    if ((group_reg == 2'd3) && (choice == 2'd3)) begin
      code_length = 4'd15;
    end else begin
      code_length = {group_reg, 2'd0} + {2'd0, choice} + 4'd1;
    end
    slot_index = index_candidate[choice] + chosen_offset;
    if (single_reg) begin
      code_length = 4'd0;
      slot_index = 6'd0;
    end
  end

  assign slot_addr = {cluster, 1'b1, slot_index[5:1]};
  assign slot = slot_odd ? table_rdata[37:19] : table_rdata[18:0];

  // table memory port
  assign decoder_read = issue_first || (step == S_SELECT && !copying) || (step == S_MULTIPLY && use_prefix && !copying);
  assign decoder_addr = issue_first ? first_addr : (step == S_SELECT) ? select_addr : slot_addr;

  assign table_ce = decoder_read || bc_table_we || (setup_active && setup_table_ce);
  assign table_we = !decoder_read && (bc_table_we || (setup_active && setup_table_we));
  assign table_addr = decoder_read ? decoder_addr : bc_table_we ? bc_table_addr : setup_table_addr;
  assign table_wdata = bc_table_we ? bc_table_data : setup_table_wdata;
  assign setup_table_rdata = table_rdata;

  // Beside a start, the table is read in the steps that table_step announces a cycle ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_step <= 1'b0;
      copy_step <= 1'b0;
    end else begin
      table_step <= (accept && (start_op == OP_VALUE)) || (step == S_READ) || (step == S_COPY)
                    || ((step == S_BITS) && value_final && length_reg_flag && !wide_reg)
                    || ((step == S_SELECT) && use_prefix);
      copy_step <= (step == S_LOAD);
    end
  end

  edec_sram_2048x39 u_table (
    .clk(clk),
    .reset(rst),
    .scan_enable(scan_enable),
    .clock_enable(start_possible || table_step || bc_table_we),
    .ce(table_ce),
    .we(table_we),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata)
  );

  // ANS token to nbits code, from config words folded a cycle ahead
  assign ans_length_symbol = lz77_enabled && !decoding_distance && ({8'd0, symbol_reg} >= min_symbol);
  assign ans_token = ans_length_symbol ? (symbol_reg - min_symbol[7:0]) : symbol_reg;
  assign ans_nbits_code = ans_length_symbol ? length_nbits_code : literal_nbits_code;

  edec_symdec_nbits u_literal_nbits (
    .token(symbol_reg),
    .start(literal_start),
    .in_token(literal_in_token),
    .bias(literal_bias),
    .code(literal_nbits_code)
  );

  edec_symdec_nbits u_length_nbits (
    .token(symbol_reg),
    .start(length_start),
    .in_token(length_in_token),
    .bias(length_bias),
    .code(length_nbits_code)
  );

  always_ff @(posedge clk) begin
    length_start <= {1'b0, min_symbol} + (17'd1 << length_config[3:0]);
    length_in_token <= {1'b0, length_config[7:4]} + {1'b0, length_config[11:8]};
    length_bias <= {1'b0, length_config[3:0]} - ({1'b0, length_config[7:4]} + {1'b0, length_config[11:8]});
  end

  // C7 operands: ANS from registers, prefix from the slot read
  always_comb begin
    if (use_prefix) begin
      length_symbol = slot[6] && !decoding_distance;
      token = length_symbol ? {2'd0, slot[5:0] - min_symbol[5:0]} : {2'd0, slot[5:0]};
      nbits_code = decoding_distance ? slot[18:13] : slot[12:7];
    end else begin
      length_symbol = length_symbol_reg;
      token = token_reg;
      nbits_code = nbits_code_reg;
    end
  end

  assign msb_in_token = length_symbol ? length_config[7:4] : cluster_parts[3:0];
  assign lsb_in_token = length_symbol ? length_config[11:8] : cluster_parts[7:4];
  assign direct = (nbits_code == 6'd63);
  assign too_wide = !direct && nbits_code[5];
  assign nbits = (direct || too_wide) ? 5'd0 : nbits_code[4:0];

  always_comb begin
    logic [15:0] middle_mask;
    logic [15:0] low_mask;
    low_mask = (16'd1 << lsb_in_token) - 16'd1;
    middle_mask = ((16'd1 << msb_in_token) - 16'd1) << lsb_in_token;
    token_head = (16'd1 << (msb_in_token + lsb_in_token)) | ({8'd0, token} & middle_mask);
    if (direct) begin
      value_base = {24'd0, token};
    end else begin
      value_base = ({16'd0, token_head} << nbits) | {16'd0, {8'd0, token} & low_mask};
    end
  end

  assign next_state = {product_high, 9'd0} + {3'd0, product_middle, 4'd0} + {8'd0, product_low} + {20'd0, offset_reg};

  // A value's bits can reach 47 (16 renormalization bits and 31 extra bits, or a
  // 15-bit code and 31 extra bits), more than the peek shows. So a lead take in C7
  // moves the reader on first: a prefix code's own bits, or 16 bits of an ANS value
  // with 16 or more extra bits, which are its renormalization bits or the first of
  // its extra bits. C8 then takes at most 31 bits and sees all of them.
  assign lead_next = !copying && (use_prefix ? !single_reg : (ans_nbits_code[5:4] == 2'b01));
  assign lead_width = use_prefix ? {2'd0, length_reg} : 6'd16;

  // C8 extra bits
  assign bits_step = (step == S_BITS);

  always_comb begin
    if (ans_lead) begin
      extra_window = renorm_reg ? br_peek : {br_peek[15:0], lead_peek};
    end else begin
      extra_window = renorm_reg ? {16'd0, br_peek[31:16]} : br_peek;
    end
  end

  assign extra_mask = (32'd1 << nbits_reg) - 32'd1;
  assign value = copying ? {16'd0, copy_value_reg} : (base_reg | ((extra_window & extra_mask) << lsb_reg));
  assign value_final = bits_step && (copying || (br_avail && !lead_pending));

  // The consume request and the bit counts are flops, because they steer the
  // bit reader's shifter. Only the renormalization choice comes from C7's sum.
  assign renorm_now = !use_prefix && (next_state[31:16] == 16'd0);
  assign plain_bits = ans_lead ? {1'b0, nbits} - 6'd16 : {1'b0, nbits};
  assign renorm_bits = ans_lead ? {1'b0, nbits} : {1'b0, nbits} + 6'd16;
  assign sd_consume_bits = lead_pending ? lead_width : renorm_reg ? renorm_bits_reg : consume_bits_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      sd_consume <= 1'b0;
      lead_pending <= 1'b0;
      ans_lead <= 1'b0;
      consume_bits_reg <= 6'd32;
      renorm_bits_reg <= 6'd16;
    end else if (accept && (start_op == OP_INIT)) begin
      sd_consume <= !use_prefix;
      consume_bits_reg <= 6'd32;
    end else if ((step == S_INIT) && br_avail) begin
      sd_consume <= 1'b0;
    end else if (step == S_MULTIPLY) begin
      sd_consume <= lead_next;
      lead_pending <= lead_next;
      ans_lead <= lead_next && !use_prefix;
    end else if ((step == S_ADD) && !copying) begin
      sd_consume <= 1'b1;
      lead_pending <= lead_pending && !br_avail;
      consume_bits_reg <= plain_bits;
      renorm_bits_reg <= renorm_bits;
    end else if (bits_step && br_avail) begin
      if (lead_pending) begin
        lead_pending <= 1'b0;
      end else begin
        sd_consume <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lead_pending && br_avail) begin
      lead_peek <= br_peek[15:0];
    end
  end

  // LZ77 distance
  always_comb begin
    case (distance_value[6:0])
      7'd0: special = {5'sd0, 3'd1};
      7'd1: special = {5'sd1, 3'd0};
      7'd2: special = {5'sd1, 3'd1};
      7'd3: special = {-5'sd1, 3'd1};
      7'd4: special = {5'sd0, 3'd2};
      7'd5: special = {5'sd2, 3'd0};
      7'd6: special = {5'sd1, 3'd2};
      7'd7: special = {-5'sd1, 3'd2};
      7'd8: special = {5'sd2, 3'd1};
      7'd9: special = {-5'sd2, 3'd1};
      7'd10: special = {5'sd2, 3'd2};
      7'd11: special = {-5'sd2, 3'd2};
      7'd12: special = {5'sd0, 3'd3};
      7'd13: special = {5'sd3, 3'd0};
      7'd14: special = {5'sd1, 3'd3};
      7'd15: special = {-5'sd1, 3'd3};
      7'd16: special = {5'sd3, 3'd1};
      7'd17: special = {-5'sd3, 3'd1};
      7'd18: special = {5'sd2, 3'd3};
      7'd19: special = {-5'sd2, 3'd3};
      7'd20: special = {5'sd3, 3'd2};
      7'd21: special = {-5'sd3, 3'd2};
      7'd22: special = {5'sd0, 3'd4};
      7'd23: special = {5'sd4, 3'd0};
      7'd24: special = {5'sd1, 3'd4};
      7'd25: special = {-5'sd1, 3'd4};
      7'd26: special = {5'sd4, 3'd1};
      7'd27: special = {-5'sd4, 3'd1};
      7'd28: special = {5'sd3, 3'd3};
      7'd29: special = {-5'sd3, 3'd3};
      7'd30: special = {5'sd2, 3'd4};
      7'd31: special = {-5'sd2, 3'd4};
      7'd32: special = {5'sd4, 3'd2};
      7'd33: special = {-5'sd4, 3'd2};
      7'd34: special = {5'sd0, 3'd5};
      7'd35: special = {5'sd3, 3'd4};
      7'd36: special = {-5'sd3, 3'd4};
      7'd37: special = {5'sd4, 3'd3};
      7'd38: special = {-5'sd4, 3'd3};
      7'd39: special = {5'sd5, 3'd0};
      7'd40: special = {5'sd1, 3'd5};
      7'd41: special = {-5'sd1, 3'd5};
      7'd42: special = {5'sd5, 3'd1};
      7'd43: special = {-5'sd5, 3'd1};
      7'd44: special = {5'sd2, 3'd5};
      7'd45: special = {-5'sd2, 3'd5};
      7'd46: special = {5'sd5, 3'd2};
      7'd47: special = {-5'sd5, 3'd2};
      7'd48: special = {5'sd4, 3'd4};
      7'd49: special = {-5'sd4, 3'd4};
      7'd50: special = {5'sd3, 3'd5};
      7'd51: special = {-5'sd3, 3'd5};
      7'd52: special = {5'sd5, 3'd3};
      7'd53: special = {-5'sd5, 3'd3};
      7'd54: special = {5'sd0, 3'd6};
      7'd55: special = {5'sd6, 3'd0};
      7'd56: special = {5'sd1, 3'd6};
      7'd57: special = {-5'sd1, 3'd6};
      7'd58: special = {5'sd6, 3'd1};
      7'd59: special = {-5'sd6, 3'd1};
      7'd60: special = {5'sd2, 3'd6};
      7'd61: special = {-5'sd2, 3'd6};
      7'd62: special = {5'sd6, 3'd2};
      7'd63: special = {-5'sd6, 3'd2};
      7'd64: special = {5'sd4, 3'd5};
      7'd65: special = {-5'sd4, 3'd5};
      7'd66: special = {5'sd5, 3'd4};
      7'd67: special = {-5'sd5, 3'd4};
      7'd68: special = {5'sd3, 3'd6};
      7'd69: special = {-5'sd3, 3'd6};
      7'd70: special = {5'sd6, 3'd3};
      7'd71: special = {-5'sd6, 3'd3};
      7'd72: special = {5'sd0, 3'd7};
      7'd73: special = {5'sd7, 3'd0};
      7'd74: special = {5'sd1, 3'd7};
      7'd75: special = {-5'sd1, 3'd7};
      7'd76: special = {5'sd5, 3'd5};
      7'd77: special = {-5'sd5, 3'd5};
      7'd78: special = {5'sd7, 3'd1};
      7'd79: special = {-5'sd7, 3'd1};
      7'd80: special = {5'sd4, 3'd6};
      7'd81: special = {-5'sd4, 3'd6};
      7'd82: special = {5'sd6, 3'd4};
      7'd83: special = {-5'sd6, 3'd4};
      7'd84: special = {5'sd2, 3'd7};
      7'd85: special = {-5'sd2, 3'd7};
      7'd86: special = {5'sd7, 3'd2};
      7'd87: special = {-5'sd7, 3'd2};
      7'd88: special = {5'sd3, 3'd7};
      7'd89: special = {-5'sd3, 3'd7};
      7'd90: special = {5'sd7, 3'd3};
      7'd91: special = {-5'sd7, 3'd3};
      7'd92: special = {5'sd5, 3'd6};
      7'd93: special = {-5'sd5, 3'd6};
      7'd94: special = {5'sd6, 3'd5};
      7'd95: special = {-5'sd6, 3'd5};
      7'd96: special = {5'sd8, 3'd0};
      7'd97: special = {5'sd4, 3'd7};
      7'd98: special = {-5'sd4, 3'd7};
      7'd99: special = {5'sd7, 3'd4};
      7'd100: special = {-5'sd7, 3'd4};
      7'd101: special = {5'sd8, 3'd1};
      7'd102: special = {5'sd8, 3'd2};
      7'd103: special = {5'sd6, 3'd6};
      7'd104: special = {-5'sd6, 3'd6};
      7'd105: special = {5'sd8, 3'd3};
      7'd106: special = {5'sd5, 3'd7};
      7'd107: special = {-5'sd5, 3'd7};
      7'd108: special = {5'sd7, 3'd5};
      7'd109: special = {-5'sd7, 3'd5};
      7'd110: special = {5'sd8, 3'd4};
      7'd111: special = {5'sd6, 3'd7};
      7'd112: special = {-5'sd6, 3'd7};
      7'd113: special = {5'sd7, 3'd6};
      7'd114: special = {-5'sd7, 3'd6};
      7'd115: special = {5'sd8, 3'd5};
      7'd116: special = {5'sd7, 3'd7};
      7'd117: special = {-5'sd7, 3'd7};
      7'd118: special = {5'sd8, 3'd6};
      default: special = {5'sd8, 3'd7};
    endcase
  end

  // Special distances can reach 7 x 65,535 + 8, and any distance is then
  // held at 2,047 because only the comparison with 1,024 and with the count
  // of decoded values (also held at 2,047) matters.
  assign plain_distance = distance_value - 12'd119;

  assign clamped_distance = (distance_reg > decoded_count) ? decoded_count : distance_reg;
  assign copy_load = (step == S_LOAD);
  assign length_sum = {1'b0, sd_value} + {17'd0, min_length};
  assign copy_length = (length_sum[32:24] != 9'd0) ? 24'hff_ffff : length_sum[23:0];
  assign window_append = value_final && lz77_enabled && !length_reg_flag && !decoding_distance;

  edec_symdec_window u_window (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .start_possible(start_possible),
    .copy_step(copy_step),
    .clear(step == S_INIT),
    .copy_load(copy_load),
    .copy_distance(clamped_reg),
    .copy_length(copy_length),
    .copy_active(copy_active),
    .copy_read(issue_copy),
    .copy_value(copy_value),
    .append(window_append),
    .append_value(value[15:0]),
    .decoded_count(decoded_count)
  );

  // Table and window data are taken only in the cycle after the read that fetched them, and a
  // read of the setup unit finds the port free.
  table_first_read: assert property (@(posedge clk) disable iff (rst)
    (step == S_SELECT) && !copying |-> $past(decoder_read));
  table_select_read: assert property (@(posedge clk) disable iff (rst)
    (step == S_MULTIPLY) && !copying |-> $past(decoder_read));
  table_slot_read: assert property (@(posedge clk) disable iff (rst)
    (step == S_ADD) && use_prefix && !copying |-> $past(decoder_read));
  table_setup_alone: assert property (@(posedge clk) disable iff (rst)
    setup_active && setup_table_ce |-> !decoder_read && !bc_table_we);
  window_copy_read: assert property (@(posedge clk) disable iff (rst)
    (step == S_SELECT) && copying |-> $past(issue_copy));

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= S_IDLE;
      state <= 32'd0;
      cluster <= 5'd0;
      decoding_distance <= 1'b0;
      copying <= 1'b0;
      dist_width <= 16'd0;
      fault <= 1'b0;
      fault_reason <= REASON_NONE;
      renorm_reg <= 1'b0;
      sd_done <= 1'b0;
      sd_value <= 32'd0;
      sd_flag <= 1'b0;
      sd_reason <= REASON_NONE;
    end else begin
      sd_done <= 1'b0;

      case (step)
        S_IDLE: begin
          if (accept) begin
            renorm_reg <= 1'b0;
            fault <= 1'b0;
            fault_reason <= REASON_NONE;
            decoding_distance <= 1'b0;
            cluster <= start_cluster;
            if (start_op == OP_VALUE) begin
              copying <= copy_active;
              if (copy_active || issue_first) begin
                step <= S_SELECT;
              end else begin
                step <= S_READ;
              end
            end else if (start_op == OP_INIT) begin
              dist_width <= setup_active ? 16'd0 : lane_dist_width;
              step <= S_INIT;
            end else begin
              step <= S_CHECK;
            end
          end
        end

        S_READ: begin
          if (issue_first) begin
            step <= S_SELECT;
          end
        end

        S_SELECT: begin
          step <= S_MULTIPLY;
        end

        S_MULTIPLY: begin
          step <= S_ADD;
        end

        S_ADD: begin
          if (!use_prefix && !copying) begin
            state <= next_state;
          end
          renorm_reg <= renorm_now && !copying;
          step <= S_BITS;
        end

        S_BITS: begin
          if (!copying && br_avail && !lead_pending && renorm_reg) begin
            state <= {state[15:0], ans_lead ? lead_peek : br_peek[15:0]};
          end
          if (value_final) begin
            if (wide_reg && !fault) begin
              fault <= 1'b1;
              fault_reason <= REASON_UNSUPPORTED;
            end
            // A length with too many extra bits ends the command, so that no
            // distance bits are read behind the fault.
            if (length_reg_flag && !wide_reg) begin
              sd_value <= value;
              decoding_distance <= 1'b1;
              cluster <= distance_cluster;
              step <= S_READ;
            end else if (decoding_distance) begin
              step <= S_DISTANCE;
            end else begin
              sd_done <= 1'b1;
              sd_value <= value;
              sd_flag <= fault || wide_reg || (window_append && (value[31:16] != 16'd0));
              if (fault) begin
                sd_reason <= fault_reason;
              end else if (wide_reg) begin
                sd_reason <= REASON_UNSUPPORTED;
              end else if (window_append && (value[31:16] != 16'd0)) begin
                sd_reason <= REASON_WINDOW_VALUE;
              end else begin
                sd_reason <= REASON_NONE;
              end
              copying <= 1'b0;
              decoding_distance <= 1'b0;
              step <= S_IDLE;
            end
          end
        end

        S_DISTANCE: begin
          step <= S_LIMIT;
        end

        S_LIMIT: begin
          step <= S_SUM;
        end

        S_SUM: begin
          step <= S_SATURATE;
        end

        S_SATURATE: begin
          step <= S_CLAMP;
        end

        S_CLAMP: begin
          if (!fault && (clamped_distance > 11'd1024)) begin
            fault <= 1'b1;
            fault_reason <= REASON_DISTANCE;
          end
          if (!fault && (clamped_distance == 11'd0)) begin
            fault <= 1'b1;
            fault_reason <= REASON_UNSUPPORTED;
          end
          decoding_distance <= 1'b0;
          step <= S_LOAD;
        end

        S_LOAD: begin
          step <= S_COPY;
        end

        S_COPY: begin
          copying <= 1'b1;
          step <= S_SELECT;
        end

        S_INIT: begin
          if (use_prefix || br_avail) begin
            state <= use_prefix ? FINAL_STATE : br_peek;
            sd_done <= 1'b1;
            sd_value <= 32'd0;
            sd_flag <= 1'b0;
            sd_reason <= REASON_NONE;
            step <= S_IDLE;
          end
        end

        S_CHECK: begin
          sd_done <= 1'b1;
          sd_value <= 32'd0;
          sd_flag <= (state != FINAL_STATE);
          sd_reason <= (state != FINAL_STATE) ? REASON_UNSUPPORTED : REASON_NONE;
          step <= S_IDLE;
        end

        default: begin
          step <= S_IDLE;
        end
      endcase
    end
  end

  // pipeline registers
  always_ff @(posedge clk) begin
    // C4
    if (issue_first) begin
      index_reg <= bucket_index;
      position_reg <= bucket_position;
      code_reg <= code_bits;
    end

    // C5
    if (step == S_SELECT) begin
      symbol_reg <= symbol;
      offset_reg <= slot_offset;
      cluster_parts <= read_config[11:4];
      literal_start <= 17'd1 << read_config[3:0];
      literal_in_token <= {1'b0, read_config[7:4]} + {1'b0, read_config[11:8]};
      literal_bias <= {1'b0, read_config[3:0]} - ({1'b0, read_config[7:4]} + {1'b0, read_config[11:8]});
      group_reg <= group;
      single_reg <= table_rdata[36];
      case (group)
        2'd0: top_offset <= table_rdata[11:6];
        2'd1: top_offset <= table_rdata[23:18];
        default: top_offset <= table_rdata[35:30];
      endcase
      for (int c = 0; c < 3; c++) begin
        fit_candidate[c] <= fit_value[{group, 2'd0} + 4'(c + 1)];
      end
      for (int c = 0; c < 3; c++) begin
        index_candidate[c] <= index_value[{group, 2'd0} + 4'(c + 1)];
      end
      index_candidate[3] <= (group == 2'd3) ? index_value[15] : index_value[{group, 2'd0} + 4'd4];
      copy_value_reg <= copy_value;
    end

    // C6
    if (step == S_MULTIPLY) begin
      product_high <= 23'({20'd0, table_rdata[37:34]} * {4'd0, state[31:12]});
      product_middle <= {20'd0, table_rdata[33:29]} * {5'd0, state[31:12]};
      product_low <= {20'd0, table_rdata[28:25]} * {4'd0, state[31:12]};
      token_reg <= ans_token;
      nbits_code_reg <= ans_nbits_code;
      length_symbol_reg <= ans_length_symbol;
      length_reg <= code_length;
      slot_odd <= slot_index[0];
    end

    // C7
    if (step == S_ADD) begin
      base_reg <= value_base;
      lsb_reg <= direct ? 4'd0 : lsb_in_token;
      nbits_reg <= nbits;
      wide_reg <= too_wide && !copying;
      length_reg_flag <= length_symbol && !copying;
    end

    // distance token value, held at 4,095
    if (value_final && decoding_distance) begin
      distance_value <= (value[31:12] != 20'd0) ? 12'hfff : value[11:0];
    end

    // distance
    if (step == S_DISTANCE) begin
      special_pair <= special;
    end
    // dx + dy x dist_width over two cycles
    if (step == S_LIMIT) begin
      special_reg <= (special_pair[0] ? {5'd0, dist_width} : 21'd0) + (special_pair[1] ? {4'd0, dist_width, 1'b0} : 21'd0);
    end
    if (step == S_SUM) begin
      special_reg <= special_reg + (special_pair[2] ? {3'd0, dist_width, 2'b00} : 21'd0) + {{16{special_pair[7]}}, special_pair[7:3]};
    end
    if (step == S_SATURATE) begin
      if (distance_value < 12'd120) begin
        if ($signed(special_reg) < 21'sd1) begin
          distance_reg <= 11'd1;
        end else if (special_reg > 21'd2047) begin
          distance_reg <= 11'h7ff;
        end else begin
          distance_reg <= special_reg[10:0];
        end
      end else if (plain_distance > 12'd2047) begin
        distance_reg <= 11'h7ff;
      end else begin
        distance_reg <= plain_distance[10:0];
      end
    end
    if (step == S_CLAMP) begin
      clamped_reg <= clamped_distance[9:0];
    end
  end

endmodule
