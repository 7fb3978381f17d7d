// Prefix code reader and table build for one cluster of 64 entries.
// The code is read as the standard's simple or complex form into a register file of code
// lengths, one per symbol of the alphabet (at most 64). The per-length records go to entries
// 0 to 4 and the symbols, in canonical order, to the slots in entries 32 to 63, two a word.
// The alphabet size and the cluster's hybrid config wait in entries 5 and 6 from the header.
module edec_setup_prefix #(
  parameter int unsigned LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [10:0] base,
  input  logic        lz77_enabled,
  input  logic [15:0] min_symbol,
  input  logic [11:0] length_config,
  output logic        busy,
  output logic        error,

  output logic        bits_request,
  output logic [5:0]  bits_count,
  input  logic        bits_done,
  input  logic [5:0]  bits_value,
  input  logic [4:0]  bits_peek,

  output logic        read_enable,
  output logic [10:0] read_address,
  input  logic [11:0] read_data,

  output logic        write_enable,
  output logic [10:0] write_address,
  output logic [38:0] write_data
);

  typedef enum logic [4:0] {
    IDLE,
    FETCH_SIZE,
    FETCH_CONFIG,
    FETCH_WAIT,
    CLEAR_SIZE,
    CLEAR_CONFIG,
    HSKIP,
    SIMPLE_COUNT,
    SIMPLE_SYMBOL,
    SIMPLE_SELECT,
    SIMPLE_LENGTHS,
    CL_PREFIX,
    CL_MORE,
    CL_CHECK,
    CL_FIRST,
    CL_CODES,
    LENGTH_PREFIX,
    LENGTH_MORE,
    REPEAT_BITS,
    REPEAT_FILL,
    LENGTH_CHECK,
    RECORDS,
    SLOT_SCAN,
    SLOT_FLUSH,
    ENTRY0,
    SINGLE_ENTRY,
    SINGLE_SLOT,
    FAIL
  } state_t;

  state_t      state;
  logic [10:0] base_q;
  logic [6:0]  size;
  logic [3:0]  split;
  logic [3:0]  msb;
  logic [3:0]  lsb;
  logic [LATENCY:0] fetch_pipe;

  // code lengths of the symbols
  logic [63:0][3:0] lengths;
  logic [15:0][6:0] counts;
  logic [6:0]  symbol;
  logic [5:0]  single_symbol;

  // simple codes
  logic [1:0]  simple_count;
  logic [1:0]  simple_index;
  logic [3:0][5:0] simple_symbols;
  logic        tree_select;

  // code-length code
  logic [4:0]  cl_index;
  logic [17:0][2:0] cl_lengths;
  logic [17:0][4:0] cl_codes;
  logic [7:0][4:0] cl_next;
  logic [7:0][4:0] cl_count;
  logic signed [6:0] cl_space;
  logic [4:0]  cl_nonzero;
  logic [4:0]  cl_single;
  logic [1:0]  cl_rest;
  logic [2:0]  cl_value;

  // symbol lengths
  // A repeat run of up to 64 codes of length 1 can take the space down to -2^20
  // before it is checked.
  logic signed [21:0] space;
  logic [3:0]  previous_length;
  logic [3:0]  repeat_length;
  logic [9:0]  repeat_total;
  logic [9:0]  repeat_fill;
  logic [4:0]  length_symbol;
  logic [2:0]  length_rest;

  // records and slots
  logic [3:0]  level;
  logic [15:0] first;
  logic [6:0]  below;
  logic [23:0] group;
  logic [35:0] group0;
  logic [5:0]  slot;
  logic [18:0] slot_even;
  logic        pair_half;
  logic        simple_bad;

  assign busy = (state != IDLE) && (state != FAIL);
  assign error = (state == FAIL);

  // fixed code of the code-length code lengths, from the peek
  logic [2:0]  cl_length_bits;
  logic [2:0]  cl_decoded;

  always_comb begin
    cl_length_bits = 3'd2;
    cl_decoded = 3'd0;
    case (bits_peek[1:0])
      2'b00: cl_decoded = 3'd0;
      2'b01: cl_decoded = 3'd4;
      2'b10: cl_decoded = 3'd3;
      default: begin
        if (!bits_peek[2]) begin
          cl_length_bits = 3'd3;
          cl_decoded = 3'd2;
        end else begin
          cl_length_bits = 3'd4;
          cl_decoded = bits_peek[3] ? 3'd5 : 3'd1;
        end
      end
    endcase
  end

  // code-length symbol matched against the 18 canonical codes
  logic        match_found;
  logic [4:0]  match_symbol;
  logic [2:0]  match_length;

  always_comb begin
    match_found = 1'b0;
    match_symbol = '0;
    match_length = '0;
    for (int s = 0; s < 18; s++) begin
      logic [4:0] reversed;
      logic       hit;
      for (int b = 0; b < 5; b++) begin
        reversed[b] = bits_peek[4 - b];
      end
      hit = (cl_lengths[s] != 3'd0) && ((reversed >> (5 - cl_lengths[s])) == cl_codes[s]);
      if (hit && !match_found) begin
        match_found = 1'b1;
        match_symbol = 5'(s);
        match_length = cl_lengths[s];
      end
    end
  end

  // simple code symbols must lie in the alphabet and differ
  always_comb begin
    simple_bad = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if ((2'(i) <= simple_count) && ({1'b0, simple_symbols[i]} >= size)) begin
        simple_bad = 1'b1;
      end
      for (int j = 0; j < 4; j++) begin
        if ((i < j) && (2'(j) <= simple_count) && (simple_symbols[i] == simple_symbols[j])) begin
          simple_bad = 1'b1;
        end
      end
    end
  end

  // the order in which code-length code lengths are sent
  function automatic logic [4:0] cl_order(input logic [4:0] index);
    case (index)
      5'd0: cl_order = 5'd1;
      5'd1: cl_order = 5'd2;
      5'd2: cl_order = 5'd3;
      5'd3: cl_order = 5'd4;
      5'd4: cl_order = 5'd0;
      5'd5: cl_order = 5'd5;
      5'd6: cl_order = 5'd17;
      5'd7: cl_order = 5'd6;
      5'd8: cl_order = 5'd16;
      default: cl_order = index - 5'd2;
    endcase
  endfunction

  // width of a simple code's symbols: floor(log2(size - 1)) + 1
  logic [2:0]  simple_width;

  always_comb begin
    simple_width = 3'd0;
    for (int b = 0; b < 7; b++) begin
      if (((size - 7'd1) >> b) != 7'd0) begin
        simple_width = 3'(b + 1);
      end
    end
  end

  // nbits code of a token under a config: 63 for a literal, else the extra bit count up to 62
  function automatic logic [5:0] nbits_code(input logic [15:0] token, input logic [11:0] config_word);
    logic [3:0]  config_split;
    logic [4:0]  in_token;
    logic [15:0] excess;
    logic [16:0] sum;
    config_split = config_word[3:0];
    in_token = {1'b0, config_word[7:4]} + {1'b0, config_word[11:8]};
    if (token < (16'd1 << config_split)) begin
      nbits_code = 6'd63;
    end else begin
      excess = (token - (16'd1 << config_split)) >> in_token;
      sum = {13'd0, config_split} - {12'd0, in_token} + {1'b0, excess};
      nbits_code = (sum > 17'd62) ? 6'd62 : sum[5:0];
    end
  endfunction

  logic [5:0]  slot_symbol;
  logic        slot_is_length;
  logic [18:0] slot_word;
  logic [11:0] own_config;

  assign own_config = {lsb, msb, split};
  assign slot_is_length = lz77_enabled && ({10'd0, slot_symbol} >= min_symbol);
  assign slot_word = {nbits_code({10'd0, slot_symbol}, own_config),
                      slot_is_length ? nbits_code({10'd0, slot_symbol} - min_symbol, length_config) : nbits_code({10'd0, slot_symbol}, own_config),
                      slot_is_length,
                      slot_symbol};

  // records: u = 2^l - limit and off = (base - first) mod 64
  logic [15:0] limit;
  logic [11:0] record;
  logic [16:0] power;

  assign limit = first + {9'd0, counts[level]};
  assign power = 17'd1 << level;
  assign record = {6'(below - first[6:0]), 6'(power - {1'b0, limit})};

  // one write a cycle into the length file, and one count bump
  logic        length_write;
  logic [5:0]  length_index;
  logic [3:0]  length_data;
  logic [3:0]  decoded_length;
  logic [4:0]  decoded_symbol;
  logic [3:0]  simple_length;

  assign decoded_symbol = (state == LENGTH_MORE) ? length_symbol : ((cl_nonzero == 5'd1) ? cl_single : match_symbol);
  assign decoded_length = decoded_symbol[3:0];

  always_comb begin
    case ({tree_select, simple_count, simple_index})
      5'b0_01_00, 5'b0_01_01, 5'b0_10_00, 5'b1_11_00: simple_length = 4'd1;
      5'b1_11_10, 5'b1_11_11: simple_length = 4'd3;
      default: simple_length = 4'd2;
    endcase
  end

  always_comb begin
    length_write = 1'b0;
    length_index = symbol[5:0];
    length_data = decoded_length;
    case (state)
      SIMPLE_LENGTHS: begin
        length_write = !simple_bad && (simple_count != 2'd0);
        length_index = simple_symbols[simple_index];
        length_data = simple_length;
      end
      LENGTH_PREFIX: begin
        length_write = ((cl_nonzero == 5'd1) || (bits_done && match_found && (match_length == 3'd1))) && (decoded_symbol < 5'd16);
      end
      LENGTH_MORE: begin
        length_write = bits_done && (decoded_symbol < 5'd16);
      end
      REPEAT_FILL: begin
        length_write = (repeat_fill != 10'd0);
        length_data = repeat_length;
      end
      default: begin
        length_write = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      lengths <= '0;
      counts <= '0;
    end else if (length_write) begin
      lengths[length_index] <= length_data;
      if (length_data != 4'd0) begin
        counts[length_data] <= counts[length_data] + 7'd1;
      end
    end
  end

  // scan for the symbols of one length
  logic        scan_hit;
  assign scan_hit = (lengths[symbol[5:0]] == level);
  assign slot_symbol = (state == SINGLE_SLOT) ? single_symbol : symbol[5:0];

  // repeat runs
  logic [9:0]  repeat_next;
  logic [9:0]  repeat_delta;
  logic [3:0]  repeat_new;
  logic [2:0]  repeat_extra;
  logic [9:0]  repeat_kept;

  assign repeat_extra = (length_symbol == 5'd16) ? 3'd2 : 3'd3;
  assign repeat_new = (length_symbol == 5'd16) ? previous_length : 4'd0;
  assign repeat_kept = ((repeat_length == repeat_new) && (repeat_total != 10'd0)) ? repeat_total : 10'd0;
  assign repeat_next = ((repeat_kept != 10'd0) ? ((repeat_kept - 10'd2) << repeat_extra) : 10'd0) + {6'd0, bits_value[3:0]} + 10'd3;
  assign repeat_delta = repeat_next - repeat_kept;

  // bit requests
  always_comb begin
    bits_request = 1'b0;
    bits_count = 6'd2;
    case (state)
      HSKIP, CL_PREFIX: begin
        bits_request = 1'b1;
      end
      SIMPLE_COUNT: begin
        bits_request = 1'b1;
      end
      SIMPLE_SYMBOL: begin
        bits_request = 1'b1;
        bits_count = {3'd0, simple_width};
      end
      SIMPLE_SELECT: begin
        bits_request = !simple_bad;
        bits_count = 6'd1;
      end
      CL_MORE: begin
        bits_request = 1'b1;
        bits_count = {4'd0, cl_rest};
      end
      LENGTH_PREFIX: begin
        bits_request = (cl_nonzero != 5'd1);
        bits_count = 6'd1;
      end
      LENGTH_MORE: begin
        bits_request = 1'b1;
        bits_count = {3'd0, length_rest};
      end
      REPEAT_BITS: begin
        bits_request = 1'b1;
        bits_count = {3'd0, repeat_extra};
      end
      default: begin
        bits_request = 1'b0;
      end
    endcase
  end

  // table port
  always_comb begin
    read_enable = 1'b0;
    read_address = base_q | 11'd5;
    write_enable = 1'b0;
    write_address = base_q;
    write_data = '0;
    case (state)
      FETCH_SIZE: begin
        read_enable = 1'b1;
      end
      FETCH_CONFIG: begin
        read_enable = 1'b1;
        read_address = base_q | 11'd6;
      end
      CLEAR_SIZE: begin
        write_enable = 1'b1;
        write_address = base_q | 11'd5;
      end
      CLEAR_CONFIG: begin
        write_enable = 1'b1;
        write_address = base_q | 11'd6;
      end
      RECORDS: begin
        write_enable = (level[1:0] == 2'd3);
        write_address = base_q | ({9'd0, level[3:2]} + 11'd1);
        write_data = {3'd0, record, group[23:0]};
      end
      SLOT_SCAN: begin
        write_enable = (counts[level] != 7'd0) && (symbol < size) && scan_hit && pair_half;
        write_address = base_q | {5'd0, 1'b1, slot[5:1]};
        write_data = {1'b0, slot_word, slot_even};
      end
      SLOT_FLUSH: begin
        write_enable = pair_half;
        write_address = base_q | {5'd0, 1'b1, slot[5:1]};
        write_data = {20'd0, slot_even};
      end
      ENTRY0: begin
        write_enable = 1'b1;
        write_data = {3'd0, group0};
      end
      SINGLE_ENTRY: begin
        write_enable = 1'b1;
        write_address = base_q | {8'd0, level[2:0]};
        write_data = (level[2:0] == 3'd0) ? {2'd0, 1'b1, 36'd0} : 39'd0;
      end
      SINGLE_SLOT: begin
        write_enable = 1'b1;
        write_address = base_q | 11'd32;
        write_data = {20'd0, slot_word};
      end
      default: begin
        write_enable = 1'b0;
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      base_q <= '0;
      fetch_pipe <= '0;
      size <= '0;
      split <= '0;
      msb <= '0;
      lsb <= '0;
      symbol <= '0;
      single_symbol <= '0;
      simple_count <= '0;
      simple_index <= '0;
      simple_symbols <= '0;
      tree_select <= 1'b0;
      cl_index <= '0;
      cl_lengths <= '0;
      cl_codes <= '0;
      cl_next <= '0;
      cl_space <= '0;
      cl_nonzero <= '0;
      cl_single <= '0;
      cl_rest <= '0;
      cl_value <= '0;
      space <= '0;
      previous_length <= '0;
      repeat_length <= '0;
      repeat_total <= '0;
      repeat_fill <= '0;
      length_symbol <= '0;
      length_rest <= '0;
      level <= '0;
      first <= '0;
      below <= '0;
      group <= '0;
      group0 <= '0;
      slot <= '0;
      slot_even <= '0;
      pair_half <= 1'b0;
    end else if (start) begin
      state <= FETCH_SIZE;
      base_q <= base;
      symbol <= '0;
      fetch_pipe <= '0;
    end else begin
      fetch_pipe <= {fetch_pipe[LATENCY-1:0], read_enable};

      case (state)
        // alphabet size and hybrid config, left in entries 5 and 6 by the header
        FETCH_SIZE: begin
          state <= FETCH_CONFIG;
        end

        FETCH_CONFIG: begin
          state <= FETCH_WAIT;
        end

        FETCH_WAIT: begin
          if (fetch_pipe[LATENCY-1] && !fetch_pipe[LATENCY]) begin
            size <= read_data[6:0];
          end
          if (fetch_pipe[LATENCY-1] && fetch_pipe[LATENCY]) begin
            split <= read_data[3:0];
            msb <= read_data[7:4];
            lsb <= read_data[11:8];
            state <= CLEAR_SIZE;
          end
        end

        CLEAR_SIZE: begin
          state <= CLEAR_CONFIG;
        end

        CLEAR_CONFIG: begin
          level <= '0;
          if (size == 7'd1) begin
            single_symbol <= '0;
            state <= SINGLE_ENTRY;
          end else begin
            state <= HSKIP;
          end
        end

        HSKIP: begin
          if (bits_done) begin
            cl_index <= {3'd0, bits_value[1:0]};
            cl_lengths <= '0;
            cl_space <= 7'sd32;
            cl_nonzero <= '0;
            cl_count <= '0;
            state <= (bits_value[1:0] == 2'd1) ? SIMPLE_COUNT : CL_PREFIX;
          end
        end

        // simple code
        SIMPLE_COUNT: begin
          if (bits_done) begin
            simple_count <= bits_value[1:0];
            simple_index <= '0;
            state <= SIMPLE_SYMBOL;
          end
        end

        SIMPLE_SYMBOL: begin
          if (bits_done) begin
            simple_symbols[simple_index] <= bits_value;
            simple_index <= simple_index + 2'd1;
            if (simple_index == simple_count) begin
              state <= (simple_count == 2'd3) ? SIMPLE_SELECT : SIMPLE_LENGTHS;
              simple_index <= '0;
              tree_select <= 1'b0;
            end
          end
        end

        SIMPLE_SELECT: begin
          if (simple_bad) begin
            state <= FAIL;
          end else if (bits_done) begin
            tree_select <= bits_value[0];
            state <= SIMPLE_LENGTHS;
          end
        end

        SIMPLE_LENGTHS: begin
          level <= 4'd1;
          first <= '0;
          below <= '0;
          group <= '0;
          group0 <= '0;
          simple_index <= simple_index + 2'd1;
          if (simple_bad) begin
            state <= FAIL;
          end else if (simple_count == 2'd0) begin
            level <= '0;
            single_symbol <= simple_symbols[0];
            state <= SINGLE_ENTRY;
          end else if (simple_index == simple_count) begin
            state <= RECORDS;
          end
        end

        // code-length code lengths, in the fixed order, while space is left
        CL_PREFIX, CL_MORE: begin
          if ((state == CL_PREFIX) && bits_done && (cl_length_bits != 3'd2)) begin
            cl_rest <= 2'(cl_length_bits - 3'd2);
            cl_value <= cl_decoded;
            state <= CL_MORE;
          end else if (bits_done) begin
            cl_lengths[cl_order(cl_index)] <= (state == CL_MORE) ? cl_value : cl_decoded;
            if (((state == CL_MORE) ? cl_value : cl_decoded) != 3'd0) begin
              cl_space <= cl_space - (7'sd32 >>> ((state == CL_MORE) ? cl_value : cl_decoded));
              cl_nonzero <= cl_nonzero + 5'd1;
              cl_single <= cl_order(cl_index);
              cl_count[(state == CL_MORE) ? cl_value : cl_decoded] <= cl_count[(state == CL_MORE) ? cl_value : cl_decoded] + 5'd1;
            end
            cl_index <= cl_index + 5'd1;
            state <= CL_CHECK;
          end
        end

        CL_CHECK: begin
          if ((cl_index < 5'd18) && (cl_space > 7'sd0)) begin
            state <= CL_PREFIX;
          end else if ((cl_nonzero != 5'd1) && (cl_space != 7'sd0)) begin
            state <= FAIL;
          end else begin
            state <= CL_FIRST;
            cl_index <= 5'd2;
            cl_next[1] <= '0;
          end
        end

        // first canonical code of each length, then one symbol a cycle
        CL_FIRST: begin
          cl_next[3'(cl_index)] <= (cl_next[3'(cl_index - 5'd1)] + cl_count[3'(cl_index - 5'd1)]) << 1;
          cl_index <= cl_index + 5'd1;
          if (cl_index == 5'd5) begin
            cl_index <= '0;
            state <= CL_CODES;
          end
        end

        CL_CODES: begin
          if (cl_index < 5'd18) begin
            if (cl_lengths[cl_index] != 3'd0) begin
              cl_codes[cl_index] <= cl_next[cl_lengths[cl_index]];
              cl_next[cl_lengths[cl_index]] <= cl_next[cl_lengths[cl_index]] + 5'd1;
            end
            cl_index <= cl_index + 5'd1;
          end else begin
            space <= 22'sd32768;
            previous_length <= 4'd8;
            repeat_total <= '0;
            repeat_length <= '0;
            symbol <= '0;
            state <= LENGTH_PREFIX;
          end
        end

        // symbol code lengths
        LENGTH_PREFIX, LENGTH_MORE: begin
          if ((state == LENGTH_PREFIX) && bits_done && !match_found && (cl_nonzero != 5'd1)) begin
            state <= FAIL;
          end else if ((state == LENGTH_PREFIX) && bits_done && (match_length != 3'd1) && (cl_nonzero != 5'd1)) begin
            length_rest <= match_length - 3'd1;
            length_symbol <= match_symbol;
            state <= LENGTH_MORE;
          end else if ((cl_nonzero == 5'd1) || bits_done) begin
            length_symbol <= decoded_symbol;
            if (decoded_symbol < 5'd16) begin
              symbol <= symbol + 7'd1;
              repeat_total <= '0;
              if (decoded_symbol != 5'd0) begin
                previous_length <= decoded_length;
                space <= space - (22'sd32768 >>> decoded_length);
              end
              state <= LENGTH_CHECK;
            end else begin
              state <= REPEAT_BITS;
            end
          end
        end

        REPEAT_BITS: begin
          if (bits_done) begin
            repeat_total <= repeat_next;
            repeat_length <= repeat_new;
            repeat_fill <= repeat_delta;
            if ({3'd0, symbol} + repeat_delta > {3'd0, size}) begin
              state <= FAIL;
            end else begin
              state <= REPEAT_FILL;
            end
          end
        end

        REPEAT_FILL: begin
          if (repeat_fill == 10'd0) begin
            state <= LENGTH_CHECK;
          end else begin
            symbol <= symbol + 7'd1;
            repeat_fill <= repeat_fill - 10'd1;
            if (repeat_length != 4'd0) begin
              space <= space - (22'sd32768 >>> repeat_length);
            end
          end
        end

        LENGTH_CHECK: begin
          if ((symbol < size) && (space > 22'sd0)) begin
            state <= LENGTH_PREFIX;
          end else if (space != 22'sd0) begin
            state <= FAIL;
          end else begin
            level <= 4'd1;
            first <= '0;
            below <= '0;
            group <= '0;
            group0 <= '0;
            state <= RECORDS;
          end
        end

        // per-length records, three a word
        RECORDS: begin
          first <= limit << 1;
          below <= below + counts[level];
          case (level)
            4'd4: group0[11:0] <= record;
            4'd8: group0[23:12] <= record;
            4'd12: group0[35:24] <= record;
            default: begin
              if (level[1:0] == 2'd1) begin
                group[11:0] <= record;
              end else if (level[1:0] == 2'd2) begin
                group[23:12] <= record;
              end
            end
          endcase
          level <= level + 4'd1;
          if (level == 4'd15) begin
            level <= 4'd1;
            symbol <= '0;
            slot <= '0;
            pair_half <= 1'b0;
            state <= SLOT_SCAN;
          end
        end

        // symbols of each length in symbol order give the canonical order
        SLOT_SCAN: begin
          if ((counts[level] == 7'd0) || (symbol >= size)) begin
            symbol <= '0;
            level <= level + 4'd1;
            if (level == 4'd15) begin
              state <= SLOT_FLUSH;
            end
          end else begin
            symbol <= symbol + 7'd1;
            if (scan_hit) begin
              slot <= slot + 6'd1;
              pair_half <= !pair_half;
              slot_even <= slot_word;
            end
          end
        end

        SLOT_FLUSH: begin
          state <= ENTRY0;
        end

        ENTRY0: begin
          state <= IDLE;
        end

        // one symbol, no bits: entry 0 flags it, records are cleared and slot 0 holds it
        SINGLE_ENTRY: begin
          level <= level + 4'd1;
          if (level == 4'd4) begin
            state <= SINGLE_SLOT;
          end
        end

        SINGLE_SLOT: begin
          state <= IDLE;
        end

        default: begin
          state <= state;
        end
      endcase
    end
  end

endmodule
