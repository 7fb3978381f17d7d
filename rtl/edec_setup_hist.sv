// ANS distribution reader for one cluster (simple, flat and general forms).
// Frequencies go to the cluster's part of lane 0's table memory in bits [37:25], where the
// alias build reads them. The general form first stores each position's log-count or RLE run
// in the same entries, then reads them back in order to take the count bits.
module edec_setup_hist #(
  parameter int unsigned LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [10:0] base,
  input  logic [3:0]  log_alpha,
  output logic        busy,
  output logic        error,
  output logic [8:0]  length,
  output logic        single,
  output logic [7:0]  single_symbol,

  output logic        bits_request,
  output logic [5:0]  bits_count,
  input  logic        bits_done,
  input  logic [12:0] bits_value,
  input  logic [6:0]  bits_peek,

  output logic        read_enable,
  output logic [10:0] read_address,
  input  logic [13:0] read_data,

  output logic        write_enable,
  output logic [10:0] write_address,
  output logic [38:0] write_data
);

  typedef enum logic [4:0] {
    IDLE,
    KIND,
    FLAT_BIT,
    SIMPLE_COUNT,
    SIMPLE_FREQUENCY,
    SIMPLE_CHECK,
    FLAT_DIVIDE,
    FILL,
    SHIFT_UNARY,
    SHIFT_BITS,
    LOG_PREFIX,
    LOG_MORE,
    RLE_STORE,
    COUNT_START,
    COUNT_NEXT,
    COUNT_BITS,
    COUNT_WRITE,
    OMITTED,
    V8_FLAG,
    V8_WIDTH,
    V8_BITS,
    FAIL
  } state_t;

  typedef enum logic [2:0] {
    AFTER_SYMBOL0,
    AFTER_SYMBOL1,
    AFTER_FLAT,
    AFTER_LENGTH,
    AFTER_RLE
  } after_t;

  state_t      state;
  after_t      after;
  logic [3:0]  log_q;
  logic [10:0] base_q;
  logic [8:0]  table_size;

  logic        two_symbols;
  logic [7:0]  symbol0;
  logic [7:0]  symbol1;
  logic [7:0]  symbol_max;
  logic [12:0] frequency0;
  logic        flat;
  logic [12:0] remainder;
  logic [12:0] quotient;
  logic [3:0]  divide_step;
  logic [13:0] divide_trial;
  logic [3:0]  shift;
  logic [1:0]  unary;
  logic [3:0]  shift_value;
  logic [2:0]  log_rest;
  logic        fetch_valid;
  logic [13:0] fetch_data;
  logic        fetch_arrive;
  logic        entry_valid;
  logic [13:0] entry;
  logic [9:0]  entry_next;
  logic [8:0]  position;
  logic [8:0]  fill_index;
  logic [3:0]  omit_log;
  logic        omit_found;
  logic [8:0]  omit_position;
  logic        rle_after_omit;
  logic [8:0]  run_length;
  logic [8:0]  repeat_left;
  logic [12:0] previous;
  logic [12:0] total;
  logic        too_long;
  logic        sum_over;
  logic [13:0] total_next;
  logic [12:0] count;
  logic [3:0]  code;
  logic [12:0] bits_held;
  logic [LATENCY-1:0] wait_pipe;

  logic [2:0]  v8_width;
  logic        v8_finish;
  logic [8:0]  v8_result;

  assign table_size = 9'd1 << log_q;
  assign busy = (state != IDLE) && (state != FAIL);
  assign error = (state == FAIL);
  assign symbol_max = (two_symbols && (symbol1 > symbol0)) ? symbol1 : symbol0;

  // count precision: min(k - 1, max(0, shift - ((12 - (k - 1)) >> 1)))
  logic [3:0]  code_less;
  logic [3:0]  bit_count;
  logic signed [5:0] precision;

  assign code_less = code - 4'd1;
  assign precision = $signed({2'b00, shift}) - $signed({2'b00, (4'd12 - code_less) >> 1});

  always_comb begin
    if (precision < 0) begin
      bit_count = 4'd0;
    end else if (precision > $signed({2'b00, code_less})) begin
      bit_count = code_less;
    end else begin
      bit_count = precision[3:0];
    end
  end

  // bit requests
  always_comb begin
    bits_request = 1'b0;
    bits_count = 6'd1;
    case (state)
      KIND, FLAT_BIT, SIMPLE_COUNT, SHIFT_UNARY, V8_FLAG: begin
        bits_request = 1'b1;
      end
      LOG_MORE: begin
        bits_request = 1'b1;
        bits_count = {3'd0, log_rest};
      end
      SIMPLE_FREQUENCY: begin
        bits_request = 1'b1;
        bits_count = 6'd12;
      end
      SHIFT_BITS: begin
        bits_request = 1'b1;
        bits_count = {4'd0, unary};
      end
      LOG_PREFIX, V8_WIDTH: begin
        bits_request = 1'b1;
        bits_count = 6'd3;
      end
      V8_BITS: begin
        bits_request = 1'b1;
        bits_count = {3'd0, v8_width};
      end
      COUNT_BITS: begin
        bits_request = 1'b1;
        bits_count = {2'd0, bit_count};
      end
      default: begin
        bits_request = 1'b0;
      end
    endcase
  end

  // log-count prefix code, decoded from the peek behind the first three bits read
  logic [2:0]  log_length;
  logic [3:0]  log_decoded;
  logic [3:0]  log_value;

  always_comb begin
    log_length = 3'd3;
    log_decoded = 4'd0;
    case (bits_peek[2:0])
      3'd0: log_decoded = 4'd10;
      3'd2: log_decoded = 4'd7;
      3'd4: log_decoded = 4'd6;
      3'd5: log_decoded = 4'd8;
      3'd6: log_decoded = 4'd9;
      3'd3: begin
        log_length = 3'd4;
        log_decoded = bits_peek[3] ? 4'd1 : 4'd3;
      end
      3'd7: begin
        log_length = 3'd4;
        log_decoded = bits_peek[3] ? 4'd2 : 4'd5;
      end
      default: begin
        if (bits_peek[3]) begin
          log_length = 3'd4;
          log_decoded = 4'd4;
        end else if (bits_peek[4]) begin
          log_length = 3'd5;
          log_decoded = 4'd0;
        end else if (bits_peek[5]) begin
          log_length = 3'd6;
          log_decoded = 4'd11;
        end else begin
          log_length = 3'd7;
          log_decoded = bits_peek[6] ? 4'd13 : 4'd12;
        end
      end
    endcase
  end

  logic        log_finish;
  logic [3:0]  log_finished;

  assign log_finish = bits_done && (((state == LOG_PREFIX) && (log_length == 3'd3)) || (state == LOG_MORE));
  assign log_finished = (state == LOG_PREFIX) ? log_decoded : log_value;

  // An RLE code right after the omitted position is invalid. The omitted position can
  // still move to a later, larger log-count, which clears the fault.
  logic        new_omit;

  assign new_omit = !omit_found || (log_finished > omit_log);

  // small variable-length integer
  always_comb begin
    v8_finish = 1'b0;
    v8_result = '0;
    case (state)
      V8_FLAG: begin
        v8_finish = bits_done && !bits_value[0];
      end
      V8_WIDTH: begin
        v8_finish = bits_done && (bits_value[2:0] == 3'd0);
        v8_result = 9'd1;
      end
      V8_BITS: begin
        v8_finish = bits_done;
        v8_result = {1'b0, (8'd1 << v8_width) | (bits_value[7:0] & ((8'd1 << v8_width) - 8'd1))};
      end
      default: begin
        v8_finish = 1'b0;
      end
    endcase
  end

  // counts
  always_comb begin
    count = '0;
    if (state == FILL) begin
      if (flat) begin
        count = quotient + ((fill_index < remainder[8:0]) ? 13'd1 : 13'd0);
      end else if (fill_index[7:0] == symbol0) begin
        count = frequency0;
      end else if (fill_index[7:0] == symbol1) begin
        count = 13'd4096 - frequency0;
      end
    end else if (repeat_left != 9'd0) begin
      count = previous;
    end else if (omit_position == position) begin
      count = '0;
    end else if (code == 4'd0) begin
      count = '0;
    end else if (code == 4'd1) begin
      count = 13'd1;
    end else begin
      count = (13'd1 << code_less) + ((bits_held[12:0] & ((13'd1 << bit_count) - 13'd1)) << (code_less - bit_count));
    end
  end

  assign total_next = {1'b0, total} + {1'b0, count};
  assign shift_value = ((bits_value[3:0] & ((4'd1 << unary) - 4'd1)) | (4'd1 << unary)) - 4'd1;
  assign divide_trial = {remainder, quotient[12]};

  always_ff @(posedge clk) begin
    if (bits_done) begin
      bits_held <= bits_value[12:0];
    end
  end

  // read-ahead of the next needed position during the count phase
  assign fetch_arrive = wait_pipe[LATENCY-1];
  assign entry_valid = fetch_valid || fetch_arrive;
  assign entry = fetch_valid ? fetch_data : read_data;
  assign entry_next = entry[4] ? ({1'b0, position} + {1'b0, entry[13:5]}) : ({1'b0, position} + 10'd1);

  always_comb begin
    read_enable = 1'b0;
    read_address = base_q;
    write_enable = 1'b0;
    write_address = base_q + {2'b00, position};
    write_data = '0;
    case (state)
      LOG_PREFIX, LOG_MORE: begin
        write_enable = log_finish && (log_finished != 4'd13);
        write_data = {35'd0, log_finished};
      end
      RLE_STORE: begin
        write_enable = 1'b1;
        write_data = {25'd0, run_length, 1'b1, 4'd0};
      end
      COUNT_START: begin
        read_enable = 1'b1;
        read_address = base_q;
      end
      COUNT_NEXT: begin
        read_enable = (repeat_left == 9'd0) && entry_valid && (entry_next < {1'b0, length});
        read_address = base_q + {2'b00, entry_next[8:0]};
      end
      COUNT_WRITE: begin
        write_enable = 1'b1;
        write_data = {1'b0, count, 25'd0};
      end
      OMITTED: begin
        write_enable = 1'b1;
        write_address = base_q + {2'b00, omit_position};
        write_data = {1'b0, 13'd4096 - total, 25'd0};
      end
      FILL: begin
        write_enable = 1'b1;
        write_address = base_q | {2'b00, fill_index};
        write_data = {1'b0, count, 25'd0};
      end
      default: begin
        write_enable = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      wait_pipe <= '0;
      fetch_valid <= 1'b0;
    end else begin
      wait_pipe <= {wait_pipe[LATENCY-2:0], read_enable};
      if (fetch_arrive && !((state == COUNT_NEXT) && (repeat_left == 9'd0))) begin
        fetch_valid <= 1'b1;
      end else if ((state == COUNT_NEXT) && (repeat_left == 9'd0) && entry_valid) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_arrive) begin
      fetch_data <= read_data;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      after <= AFTER_SYMBOL0;
      log_q <= 4'd5;
      base_q <= '0;
      length <= '0;
      single <= 1'b0;
      single_symbol <= '0;
      two_symbols <= 1'b0;
      symbol0 <= '0;
      symbol1 <= '0;
      frequency0 <= '0;
      flat <= 1'b0;
      remainder <= '0;
      quotient <= '0;
      divide_step <= '0;
      shift <= '0;
      unary <= '0;
      log_rest <= '0;
      log_value <= '0;
      position <= '0;
      fill_index <= '0;
      omit_log <= '0;
      omit_found <= 1'b0;
      omit_position <= '0;
      rle_after_omit <= 1'b0;
      run_length <= '0;
      repeat_left <= '0;
      previous <= '0;
      total <= '0;
      too_long <= 1'b0;
      sum_over <= 1'b0;
      code <= '0;
      v8_width <= '0;
    end else if (start) begin
      state <= KIND;
      log_q <= log_alpha;
      base_q <= base;
      single <= 1'b0;
      flat <= 1'b0;
      two_symbols <= 1'b0;
      symbol0 <= '0;
      symbol1 <= '0;
      position <= '0;
      fill_index <= '0;
      omit_found <= 1'b0;
      omit_log <= '0;
      rle_after_omit <= 1'b0;
      repeat_left <= '0;
      previous <= '0;
      total <= '0;
      too_long <= 1'b0;
      sum_over <= 1'b0;
    end else begin
      case (state)
        // simple, flat or general
        KIND: begin
          if (bits_done) begin
            state <= bits_value[0] ? SIMPLE_COUNT : FLAT_BIT;
          end
        end

        SIMPLE_COUNT: begin
          if (bits_done) begin
            two_symbols <= bits_value[0];
            after <= AFTER_SYMBOL0;
            state <= V8_FLAG;
          end
        end

        SIMPLE_FREQUENCY: begin
          if (bits_done) begin
            frequency0 <= {1'b0, bits_value[11:0]};
            state <= SIMPLE_CHECK;
          end
        end

        SIMPLE_CHECK: begin
          length <= {1'b0, symbol_max} + 9'd1;
          if ({1'b0, symbol_max} >= table_size) begin
            state <= FAIL;
          end else if (!two_symbols || (frequency0 == 13'd0)) begin
            single <= 1'b1;
            single_symbol <= two_symbols ? symbol1 : symbol0;
            state <= IDLE;
          end else begin
            state <= FILL;
          end
        end

        FLAT_BIT: begin
          if (bits_done) begin
            if (bits_value[0]) begin
              after <= AFTER_FLAT;
              state <= V8_FLAG;
            end else begin
              unary <= '0;
              state <= SHIFT_UNARY;
            end
          end
        end

        // 4096 / n, one quotient bit a cycle
        FLAT_DIVIDE: begin
          if (divide_step == 4'd13) begin
            if (length == 9'd1) begin
              single <= 1'b1;
              single_symbol <= '0;
              state <= IDLE;
            end else begin
              state <= FILL;
            end
          end else begin
            divide_step <= divide_step + 4'd1;
            if (divide_trial >= {5'd0, length}) begin
              remainder <= 13'(divide_trial - {5'd0, length});
              quotient <= {quotient[11:0], 1'b1};
            end else begin
              remainder <= divide_trial[12:0];
              quotient <= {quotient[11:0], 1'b0};
            end
          end
        end

        FILL: begin
          fill_index <= fill_index + 9'd1;
          if (fill_index + 9'd1 == length) begin
            state <= IDLE;
          end
        end

        // general form
        SHIFT_UNARY: begin
          if (bits_done) begin
            if (bits_value[0] && (unary != 2'd2)) begin
              unary <= unary + 2'd1;
            end else begin
              unary <= unary + {1'b0, bits_value[0]};
              state <= SHIFT_BITS;
            end
          end
        end

        SHIFT_BITS: begin
          if (bits_done) begin
            shift <= shift_value;
            after <= AFTER_LENGTH;
            state <= (shift_value > 4'd13) ? FAIL : V8_FLAG;
          end
        end

        LOG_PREFIX, LOG_MORE: begin
          if ((state == LOG_PREFIX) && bits_done && (log_length != 3'd3)) begin
            log_rest <= log_length - 3'd3;
            log_value <= log_decoded;
            state <= LOG_MORE;
          end else if (log_finish) begin
            if (log_finished == 4'd13) begin
              if (omit_found && (omit_position + 9'd1 == position)) begin
                rle_after_omit <= 1'b1;
              end
              after <= AFTER_RLE;
              state <= V8_FLAG;
            end else begin
              if (new_omit) begin
                omit_found <= 1'b1;
                omit_log <= log_finished;
                omit_position <= position;
                rle_after_omit <= 1'b0;
              end
              if (position + 9'd1 >= length) begin
                position <= '0;
                state <= (rle_after_omit && !new_omit) ? FAIL : COUNT_START;
              end else begin
                position <= position + 9'd1;
                state <= LOG_PREFIX;
              end
            end
          end
        end

        RLE_STORE: begin
          if ({1'b0, position} + {1'b0, run_length} >= {1'b0, length}) begin
            position <= '0;
            state <= (omit_found && !rle_after_omit) ? COUNT_START : FAIL;
          end else begin
            position <= position + run_length;
            state <= LOG_PREFIX;
          end
        end

        // counts in position order
        COUNT_START: begin
          state <= COUNT_NEXT;
        end

        COUNT_NEXT: begin
          if (repeat_left != 9'd0) begin
            state <= COUNT_WRITE;
          end else if (entry_valid) begin
            code <= entry[3:0];
            if (entry[4]) begin
              repeat_left <= entry[13:5];
              state <= COUNT_WRITE;
            end else if ((entry[3:0] >= 4'd2) && (omit_position != position)) begin
              state <= COUNT_BITS;
            end else begin
              state <= COUNT_WRITE;
            end
          end
        end

        COUNT_BITS: begin
          if (bits_done) begin
            state <= COUNT_WRITE;
          end
        end

        COUNT_WRITE: begin
          total <= total_next[12:0];
          previous <= count;
          if (repeat_left != 9'd0) begin
            repeat_left <= repeat_left - 9'd1;
          end
          if (total_next >= 14'd4096) begin
            sum_over <= 1'b1;
          end
          if (position + 9'd1 == length) begin
            state <= OMITTED;
          end else begin
            position <= position + 9'd1;
            state <= COUNT_NEXT;
          end
        end

        OMITTED: begin
          if (total == 13'd0) begin
            single <= 1'b1;
            single_symbol <= omit_position[7:0];
          end
          state <= (sum_over || too_long) ? FAIL : IDLE;
        end

        // small variable-length integer, then back to its caller
        V8_FLAG: begin
          if (bits_done && bits_value[0]) begin
            state <= V8_WIDTH;
          end
        end

        V8_WIDTH: begin
          if (bits_done) begin
            v8_width <= bits_value[2:0];
            if (bits_value[2:0] != 3'd0) begin
              state <= V8_BITS;
            end
          end
        end

        default: begin
          state <= state;
        end
      endcase

      if (v8_finish) begin
        case (after)
          AFTER_SYMBOL0: begin
            symbol0 <= v8_result[7:0];
            after <= AFTER_SYMBOL1;
            state <= two_symbols ? V8_FLAG : SIMPLE_CHECK;
          end
          // equal symbols fail before the frequency is read
          AFTER_SYMBOL1: begin
            symbol1 <= v8_result[7:0];
            state <= (v8_result[7:0] == symbol0) ? FAIL : SIMPLE_FREQUENCY;
          end
          AFTER_FLAT: begin
            flat <= 1'b1;
            length <= v8_result + 9'd1;
            remainder <= '0;
            quotient <= 13'd4096;
            divide_step <= '0;
            state <= (v8_result >= table_size) ? FAIL : FLAT_DIVIDE;
          end
          AFTER_LENGTH: begin
            length <= v8_result + 9'd3;
            position <= '0;
            too_long <= ((v8_result + 9'd3) > table_size);
            state <= LOG_PREFIX;
          end
          default: begin
            run_length <= v8_result + 9'd4;
            state <= RLE_STORE;
          end
        endcase
      end
    end
  end

endmodule
