// Downward scan of one cluster's frequencies for the alias build.
// The scanner walks the bucket indices from the top down, reads each frequency from lane 0's
// table memory and keeps those of its class in a small FIFO for the alias builder. The
// underfull scanner also passes full buckets, and makes up the zero-frequency buckets above the
// distribution's length without reading them.
module edec_setup_scan #(
  parameter int unsigned LATENCY = 4,
  parameter int unsigned DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        overfull_class,
  input  logic [8:0]  top_index,
  input  logic [8:0]  length,
  input  logic [12:0] bucket,

  output logic        read_request,
  output logic [7:0]  read_index,
  input  logic        read_grant,
  input  logic [12:0] read_frequency,

  output logic        head_valid,
  output logic [7:0]  head_index,
  output logic [12:0] head_frequency,
  input  logic        pop,
  output logic        finished
);

  localparam int unsigned COUNT_BITS = $clog2(DEPTH + 1);
  localparam int unsigned POINTER_BITS = $clog2(DEPTH);

  logic        active;
  logic [8:0]  next_index;
  logic        next_exhausted;
  logic [LATENCY-1:0] in_flight;
  logic [COUNT_BITS-1:0] used;
  logic [COUNT_BITS-1:0] fill;
  logic [COUNT_BITS-1:0] flight_count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0][7:0] fifo_index;
  logic [DEPTH-1:0][12:0] fifo_frequency;

  logic        returned;
  logic [7:0]  returned_index;
  logic [12:0] returned_frequency;
  logic        returned_keep;
  logic        synthesize;
  logic        push;
  logic [7:0]  push_index;
  logic [12:0] push_frequency;
  logic        issue;

  // credit
  always_comb begin
    flight_count = '0;
    for (int k = 0; k < LATENCY; k++) begin
      flight_count = flight_count + COUNT_BITS'(in_flight[k]);
    end
  end

  assign used = fill + flight_count;
  assign next_exhausted = next_index[8];
  assign synthesize = active && !next_exhausted && !overfull_class && (next_index >= length) && (fill < COUNT_BITS'(DEPTH));
  assign read_request = active && !next_exhausted && (overfull_class || (next_index < length)) && (used < COUNT_BITS'(DEPTH));
  assign read_index = next_index[7:0];
  assign issue = read_request && read_grant;

  // returning reads
  assign returned = in_flight[LATENCY-1];
  // reads return in issue order and each issue stepped the index down by one
  assign returned_index = 8'(next_index + {5'd0, flight_count[COUNT_BITS-1:0]});
  assign returned_frequency = read_frequency;
  assign returned_keep = overfull_class ? (returned_frequency > bucket) : (returned_frequency <= bucket);

  assign push = synthesize || (returned && returned_keep);
  assign push_index = synthesize ? next_index[7:0] : returned_index;
  assign push_frequency = synthesize ? 13'd0 : returned_frequency;

  // scan pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      next_index <= 9'h100;
    end else if (start) begin
      active <= 1'b1;
      next_index <= top_index;
    end else if (issue || synthesize) begin
      next_index <= next_index - 9'd1;
    end
  end

  // read pipe
  always_ff @(posedge clk) begin
    if (rst || start) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[LATENCY-2:0], issue};
    end
  end

  // item FIFO
  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      fill <= fill + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_index[write_pointer] <= push_index;
      fifo_frequency[write_pointer] <= push_frequency;
    end
  end

  assign head_valid = (fill != '0);
  assign head_index = fifo_index[read_pointer];
  assign head_frequency = fifo_frequency[read_pointer];
  assign finished = active && next_exhausted && (flight_count == '0) && (fill == '0);

endmodule
