// LZ77 window of 1,024 values, four to a memory word
//
// Values are gathered in flops until a word is complete, because the memory
// has no write mask. The complete word waits in a pending register until the
// port is free, and copy reads win the port. A copy source that is still in the
// gather flops or in the pending word is taken from there, which is the common
// case at short distances.
module edec_symdec_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_enable,
  input  logic        start_possible,
  input  logic        copy_step,

  input  logic        clear,
  input  logic        copy_load,
  input  logic [9:0]  copy_distance,
  input  logic [23:0] copy_length,
  output logic        copy_active,
  input  logic        copy_read,
  output logic [15:0] copy_value,

  input  logic        append,
  input  logic [15:0] append_value,
  output logic [10:0] decoded_count
);

  logic [9:0]  write_position;
  logic [9:0]  copy_position;
  logic [23:0] copy_remaining;
  logic [15:0] gather [3];
  logic        pending_valid;
  logic [7:0]  pending_address;
  logic [63:0] pending_word;

  logic        advance;
  logic        same_word;
  logic        in_gather;
  logic        in_pending;
  logic        memory_read;
  logic        memory_write;
  logic [15:0] bypass_value;
  logic        from_memory;
  logic [1:0]  read_lane;
  logic [15:0] held_value;

  logic        memory_ce;
  logic        copy_running;
  logic [7:0]  memory_address;
  logic [63:0] memory_rdata;

  // copy source
  assign same_word = (copy_position[9:2] == write_position[9:2]);
  assign in_gather = same_word && (copy_position[1:0] < write_position[1:0]);
  assign in_pending = pending_valid && (copy_position[9:2] == pending_address);
  assign memory_read = copy_read && !in_gather && !in_pending;
  always_comb begin
    case (copy_position[1:0])
      2'd0: bypass_value = in_gather ? gather[0] : pending_word[15:0];
      2'd1: bypass_value = in_gather ? gather[1] : pending_word[31:16];
      2'd2: bypass_value = in_gather ? gather[2] : pending_word[47:32];
      default: bypass_value = pending_word[63:48];
    endcase
  end

  always_ff @(posedge clk) begin
    if (copy_read) begin
      from_memory <= memory_read;
      read_lane <= copy_position[1:0];
      held_value <= bypass_value;
    end
  end

  assign copy_value = from_memory ? memory_rdata[16 * read_lane +: 16] : held_value;
  assign copy_active = (copy_remaining != 24'd0);

  // The position moves in the cycle after the read, because the read can come
  // straight from a start in the lane's C4 and the counters need not.
  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= copy_read;
    end
  end

  // copy position and length, with copy_running a flop copy of copy_active for the clock gate
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      copy_position <= 10'd0;
      copy_remaining <= 24'd0;
      copy_running <= 1'b0;
    end else if (copy_load) begin
      copy_position <= write_position - copy_distance;
      copy_remaining <= copy_length;
      copy_running <= copy_length != 24'd0;
    end else if (advance) begin
      copy_position <= copy_position + 10'd1;
      copy_remaining <= copy_remaining - {23'd0, copy_active};
      copy_running <= copy_remaining > 24'd1;
    end
  end

  // gather and pending word
  assign memory_write = pending_valid && !memory_read;

  always_ff @(posedge clk) begin
    if (append && (write_position[1:0] != 2'd3)) begin
      gather[write_position[1:0]] <= append_value;
    end
    if (append && (write_position[1:0] == 2'd3)) begin
      pending_word <= {append_value, gather[2], gather[1], gather[0]};
      pending_address <= write_position[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_position <= 10'd0;
      decoded_count <= 11'd0;
      pending_valid <= 1'b0;
    end else begin
      if (append) begin
        write_position <= write_position + 10'd1;
        if (decoded_count != 11'h7ff) begin
          decoded_count <= decoded_count + 11'd1;
        end
      end
      if (append && (write_position[1:0] == 2'd3)) begin
        pending_valid <= 1'b1;
      end else if (memory_write) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // memory
  assign memory_ce = memory_read || memory_write;
  assign memory_address = memory_read ? copy_position[9:2] : pending_address;

  // A copy read comes with a start while a copy runs, or in the copy step.
  edec_sram_256x64 u_memory (
    .clk(clk),
    .reset(rst),
    .scan_enable(scan_enable),
    .clock_enable(pending_valid | copy_step | (copy_running & start_possible)),
    .ce(memory_ce),
    .we(memory_write),
    .addr(memory_address),
    .wdata(pending_word),
    .rdata(memory_rdata)
  );

endmodule
