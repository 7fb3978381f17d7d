// Lane input FIFO and bit reader
//
// Beats from the ingest wait in an eight-beat FIFO. A descriptor beat opens a
// section, and the section's data beats are cut into 32-bit words that feed an
// 80-bit buffer, least significant bit first. Consumers see the next 32 bits
// and take 0 to 32 of them a cycle. Nothing past the section's last beat is
// ever taken, so the next section's descriptor stays in the FIFO until the
// current section is skipped.
module edec_bitreader (
  input  logic         clk,
  input  logic         rst,

  // ingest
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  input  logic         in_desc,
  output logic         in_room4,

  // section
  output logic         sec_active,
  output logic [3:0]   sec_kind,
  output logic [15:0]  sec_group,

  // bits
  output logic [31:0]  br_peek,
  output logic         br_avail,
  output logic         br_end,
  output logic         br_overrun,

  // consumers
  input  logic         sd_consume,
  input  logic [5:0]   sd_consume_bits,
  input  logic         lane_consume,
  input  logic [5:0]   lane_consume_bits,
  input  logic         lane_skip,
  input  logic         setup_active,
  input  logic         setup_consume,
  input  logic [5:0]   setup_consume_bits,
  input  logic         setup_skip
);

  localparam int unsigned DEPTH = 8;

  // fifo storage
  logic [127:0] fifo_data [DEPTH];
  logic [1:0]   fifo_last_word [DEPTH];
  logic [1:0]   fifo_tail_bytes [DEPTH];
  logic         fifo_last [DEPTH];
  logic         fifo_desc [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   fill;
  logic         push;
  logic         pop;
  logic [3:0]   fill_next;
  logic [4:0]   keep_bytes;

  // head of the fifo
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_last_word;
  logic [1:0]   head_tail_bytes;
  logic         head_last;
  logic         head_desc;

  // section state
  logic         fetching;
  logic         draining;
  logic         take_descriptor;
  logic         drop_beat;
  logic         drain_pop;
  logic         skip;
  logic         setup_owner;

  // word stage
  logic [1:0]   word_index;
  logic         word_valid;
  logic [31:0]  word_data;
  logic [5:0]   word_bits;
  logic         load_word;
  logic [31:0]  next_word;
  logic [2:0]   word_bytes;
  logic         beat_done;

  // bit buffer
  logic [79:0]  buffer;
  logic [6:0]   count;
  logic         data_done;
  logic         append;
  logic [79:0]  inserted;
  logic         request;
  logic [5:0]   request_bits;
  logic         take;
  logic [79:0]  shifted;
  logic         overrun_now;

  // byte count of a beat
  always_comb begin
    keep_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (in_keep[i]) begin
        keep_bytes = 5'(i + 1);
      end
    end
  end

  // fifo
  assign push = in_valid && in_ready;
  assign head_valid = (fill != 4'd0);
  assign head_data = fifo_data[read_pointer];
  assign head_last_word = fifo_last_word[read_pointer];
  assign head_tail_bytes = fifo_tail_bytes[read_pointer];
  assign head_last = fifo_last[read_pointer];
  assign head_desc = fifo_desc[read_pointer];
  assign fill_next = fill + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= in_data;
      fifo_last_word[write_pointer] <= 2'((keep_bytes - 5'd1) >> 2);
      fifo_tail_bytes[write_pointer] <= keep_bytes[1:0];
      fifo_last[write_pointer] <= in_last;
      fifo_desc[write_pointer] <= in_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
      // An empty FIFO has room. The lane's clock gate closes as the reset ends, so no later edge
      // would set these flags before the first beat or START.
      in_ready <= 1'b1;
      in_room4 <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill_next;
      in_ready <= (fill_next != 4'd8);
      in_room4 <= (fill_next <= 4'd4);
    end
  end

  // The raw port follows setup_active a cycle late, so that the select of the
  // buffer's shifter comes from a local flop and not from the setup unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_owner <= 1'b0;
    end else begin
      setup_owner <= setup_active;
    end
  end

  // section control
  assign skip = sec_active && (setup_owner ? setup_skip : lane_skip);
  assign take_descriptor = !sec_active && !draining && head_valid && head_desc;
  assign drop_beat = !sec_active && !draining && head_valid && !head_desc;
  assign drain_pop = draining && head_valid;

  // next word of the head beat
  // Each beat keeps its last word's index and that word's byte count (0 for 4),
  // so the end of a beat is a 2-bit compare behind the FIFO's read mux.
  assign beat_done = (word_index == head_last_word);
  assign word_bytes = (beat_done && (head_tail_bytes != 2'd0)) ? {1'b0, head_tail_bytes} : 3'd4;

  always_comb begin
    next_word = head_data[32 * word_index +: 32];
    for (int b = 0; b < 4; b++) begin
      if (3'(b) >= word_bytes) begin
        next_word[8 * b +: 8] = 8'd0;
      end
    end
  end

  assign load_word = sec_active && fetching && !skip && head_valid && !head_desc && (!word_valid || append);
  assign pop = take_descriptor || drop_beat || drain_pop || (load_word && beat_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      sec_active <= 1'b0;
      sec_kind <= 4'd0;
      sec_group <= 16'd0;
      fetching <= 1'b0;
      draining <= 1'b0;
      word_index <= 2'd0;
      word_valid <= 1'b0;
      word_data <= 32'd0;
      word_bits <= 6'd0;
    end else begin
      // open a section
      if (take_descriptor) begin
        sec_active <= 1'b1;
        sec_kind <= head_data[3:0];
        sec_group <= head_data[31:16];
        fetching <= 1'b1;
        word_index <= 2'd0;
      end

      // skip the rest of the section
      if (skip) begin
        sec_active <= 1'b0;
        fetching <= 1'b0;
        draining <= fetching;
        word_valid <= 1'b0;
        word_index <= 2'd0;
      end else if (load_word) begin
        word_valid <= 1'b1;
        word_data <= next_word;
        word_bits <= {word_bytes, 3'b000};
        word_index <= beat_done ? 2'd0 : word_index + 2'd1;
        if (beat_done && head_last) begin
          fetching <= 1'b0;
        end
      end else if (append) begin
        word_valid <= 1'b0;
      end

      if (drain_pop && head_last) begin
        draining <= 1'b0;
      end
    end
  end

  // bit buffer
  assign data_done = !fetching && !word_valid;
  // The buffer is topped up to 48 bits, so that the symbol decoder can take 16
  // bits in one cycle and up to 32 in the next. A take wins the cycle and the
  // word waits, which keeps either shifter from sitting behind the other.
  assign append = word_valid && (count < 7'd48) && !take;
  assign inserted = buffer | ({48'd0, word_data} << count[5:0]);

  assign br_peek = buffer[31:0];
  assign br_avail = sec_active && ((count >= 7'd32) || data_done);
  assign br_end = sec_active && data_done && (count == 7'd0);

  // The shift follows the request alone and br_avail only picks the result,
  // so the buffer's shifter is not behind the consumers' own avail logic.
  assign request = sd_consume || (setup_owner ? setup_consume : lane_consume);
  assign request_bits = sd_consume ? sd_consume_bits : (setup_owner ? setup_consume_bits : lane_consume_bits);
  assign take = br_avail && request;
  assign shifted = buffer >> request_bits;
  assign overrun_now = take && ({1'b0, request_bits} > count);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer <= 80'd0;
      count <= 7'd0;
      br_overrun <= 1'b0;
    end else if (skip || take_descriptor) begin
      buffer <= 80'd0;
      count <= 7'd0;
      if (take_descriptor) begin
        br_overrun <= 1'b0;
      end
    end else if (overrun_now) begin
      buffer <= 80'd0;
      count <= 7'd0;
      br_overrun <= 1'b1;
    end else if (take) begin
      buffer <= shifted;
      count <= count - {1'b0, request_bits};
    end else if (append) begin
      buffer <= inserted;
      count <= count + {1'b0, word_bits};
    end
  end

endmodule
