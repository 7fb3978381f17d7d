// Position in the channel, neighbour window and row memory
//
// Each row memory word holds the row above and the one above that at one
// column. The word at x+2 is read in the sample's second cycle and kept for
// NEE and the next shifts, and the finished sample's word is written from the
// shifted flops in the cycle after it. Words 0 and 1 of every row are also
// kept in flops, so the next row starts without a read and rows of one or two
// samples need no bypass. The edge rules of ISO/IEC 18181-1 modular
// prediction are applied as the neighbours shift, so that every sample starts
// from edge-resolved flops.
module edec_lane_rows (
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  logic        [8:0]  load_width,
  input  logic        [8:0]  load_height,
  input  logic               advance,
  input  logic signed [16:0] sample,
  input  logic               fetch,
  input  logic               fetched,
  output logic        [7:0]  x,
  output logic        [7:0]  y,
  output logic               last_in_row,
  output logic               last_in_channel,
  output logic signed [16:0] west,
  output logic signed [16:0] west_west,
  output logic signed [16:0] north,
  output logic signed [16:0] north_west,
  output logic signed [16:0] north_east,
  output logic signed [16:0] north_north,
  output logic signed [16:0] north_east_east,
  output logic               row_clock_enable,
  output logic               row_ce,
  output logic               row_we,
  output logic        [7:0]  row_addr,
  output logic        [33:0] row_wdata,
  input  logic        [33:0] row_rdata
);

  // position
  logic [8:0] width;
  logic [8:0] height;
  logic       x_zero;
  logic       x_above_one;
  logic       east_inside;
  logic       east_east_inside;
  logic       y_zero;
  logic       y_above_one;
  logic       last_row;
  logic [8:0] x_plus_three;

  assign last_in_row = ~east_inside;
  assign last_in_channel = ~east_inside & last_row;
  assign x_plus_three = {1'b0, x} + 9'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      x <= '0;
      y <= '0;
      width <= '0;
      height <= '0;
      x_zero <= 1'b1;
      x_above_one <= 1'b0;
      east_inside <= 1'b0;
      east_east_inside <= 1'b0;
      y_zero <= 1'b1;
      y_above_one <= 1'b0;
      last_row <= 1'b1;
    end else if (load) begin
      x <= '0;
      y <= '0;
      width <= load_width;
      height <= load_height;
      x_zero <= 1'b1;
      x_above_one <= 1'b0;
      east_inside <= load_width > 9'd1;
      east_east_inside <= load_width > 9'd2;
      y_zero <= 1'b1;
      y_above_one <= 1'b0;
      last_row <= load_height == 9'd1;
    end else if (advance) begin
      if (east_inside) begin
        x <= x + 8'd1;
        x_zero <= 1'b0;
        x_above_one <= ~x_zero;
        east_inside <= east_east_inside;
        east_east_inside <= x_plus_three < width;
      end else begin
        x <= '0;
        y <= y + 8'd1;
        x_zero <= 1'b1;
        x_above_one <= 1'b0;
        east_inside <= width > 9'd1;
        east_east_inside <= width > 9'd2;
        y_zero <= 1'b0;
        y_above_one <= ~y_zero;
        last_row <= {1'b0, y} + 9'd2 == height;
      end
    end
  end

  // raw neighbours
  logic signed [16:0] left;
  logic signed [16:0] top_left;
  logic signed [16:0] top;
  logic signed [16:0] top_right;
  logic signed [16:0] top_top_right;
  logic        [33:0] ahead;
  logic        [33:0] start_word [2];
  logic        [33:0] start_next [2];
  logic        [33:0] sample_word;

  assign sample_word = {sample, top};
  assign start_next[0] = x_zero ? sample_word : start_word[0];
  assign start_next[1] = (~x_zero & ~x_above_one) ? sample_word : start_word[1];

  // raw neighbours of the next sample
  logic signed [16:0] top_next;
  logic signed [16:0] top_right_next;
  logic signed [16:0] top_top_next;
  logic signed [16:0] top_top_right_next;

  always_comb begin
    if (east_inside) begin
      top_next = top_right;
      top_right_next = ahead[33:17];
      top_top_next = top_top_right;
      top_top_right_next = ahead[16:0];
    end else begin
      top_next = start_next[0][33:17];
      top_right_next = start_next[1][33:17];
      top_top_next = start_next[0][16:0];
      top_top_right_next = start_next[1][16:0];
    end
  end

  // The word at x+2 is read only where that column has a row above, and the edge rules ignore
  // ahead elsewhere, so a word that no read delivered is never used.
  ahead_read: assert property (@(posedge clk) disable iff (rst)
    fetched && east_east_inside && !y_zero |-> $past(row_ce && !row_we));

  always_ff @(posedge clk) begin
    if (fetched) begin
      ahead <= row_rdata;
    end
    if (advance) begin
      start_word[0] <= start_next[0];
      start_word[1] <= start_next[1];
      left <= sample;
      top_left <= top;
      top <= top_next;
      top_right <= top_right_next;
      top_top_right <= top_top_right_next;
    end
  end

  // Edge rules, applied when the sample advances so that the properties and
  // predictors start from flops. A new channel starts at (0, 0), where every
  // neighbour is 0.
  logic               next_x_zero;
  logic               next_x_above_one;
  logic               next_east_inside;
  logic               next_y_zero;
  logic               next_y_above_one;
  logic signed [16:0] next_west;
  logic signed [16:0] next_north;

  always_comb begin
    next_x_zero = ~east_inside;
    next_x_above_one = east_inside & ~x_zero;
    next_east_inside = east_inside ? east_east_inside : width > 9'd1;
    next_y_zero = east_inside & y_zero;
    next_y_above_one = east_inside ? y_above_one : ~y_zero;
    if (~next_x_zero) begin
      next_west = sample;
    end else if (~next_y_zero) begin
      next_west = top_next;
    end else begin
      next_west = '0;
    end
    next_north = next_y_zero ? next_west : top_next;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      west <= '0;
      north <= '0;
      north_west <= '0;
      north_east <= '0;
      west_west <= '0;
      north_north <= '0;
    end else if (advance) begin
      west <= next_west;
      north <= next_north;
      north_west <= (~next_x_zero & ~next_y_zero) ? top : next_west;
      north_east <= (next_east_inside & ~next_y_zero) ? top_right_next : next_north;
      west_west <= next_x_above_one ? left : next_west;
      north_north <= next_y_above_one ? top_top_next : next_north;
    end
  end

  assign north_east_east = (east_east_inside & ~y_zero) ? $signed(ahead[33:17]) : north_east;

  // row memory port
  logic       write_pending;
  logic [7:0] write_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= advance;
    end
  end

  // after the shift, the finished sample is W and its N is NW
  assign write_addr = x_zero ? 8'(width - 9'd1) : x - 8'd1;
  assign row_ce = write_pending | (fetch & east_east_inside & ~y_zero);
  assign row_clock_enable = write_pending | fetch;
  assign row_we = write_pending;
  assign row_addr = write_pending ? write_addr : x + 8'd2;
  assign row_wdata = {left, top_left};

endmodule
