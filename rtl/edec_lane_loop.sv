// Sample loop control
//
// One sample is in flight at a time. The first cycle forms the properties,
// the walker then takes one cycle a node, the leaf's cluster goes to the
// symbol decoder, and the value it returns is unpacked, scaled and added to
// the prediction in the two cycles after it arrives. The last sample of a
// channel loads the next channel's geometry in the same cycle, so channels
// follow each other without a gap.
module edec_lane_loop (
  input  logic               clk,
  input  logic               rst,
  input  logic               begin_stream,
  input  logic               stop,
  input  logic               hold,
  input  logic [167:0]       channel_table,
  input  logic [5:0]         coded,
  output logic               running,

  input  logic [16:0]        stream_id,

  // tree and row memories
  input  logic               root_we,
  input  logic [33:0]        root_data,
  output logic               walking,
  output logic               node_read,
  output logic               node_may_read,
  output logic [7:0]         node_addr,
  input  logic [33:0]        node_data,
  output logic               row_clock_enable,
  output logic               row_ce,
  output logic               row_we,
  output logic [7:0]         row_addr,
  output logic [33:0]        row_wdata,
  input  logic [33:0]        row_rdata,

  // symbol decoder
  output logic               sym_request,
  output logic               sym_may_request,
  output logic [4:0]         sym_cluster,
  input  logic               sym_ready,
  input  logic               sym_valid,
  input  logic [31:0]        sym_value,

  // results
  output logic               sample_valid,
  output logic signed [16:0] sample,
  output logic [7:0]         sample_x,
  output logic [7:0]         sample_y,
  output logic               sample_last,
  output logic [27:0]        sample_entry,
  output logic [2:0]         sample_channel,
  output logic               fault,
  output logic [7:0]         fault_reason
);

  import edec_pkg::*;

  function automatic logic [4:0] bit_length(input logic [19:0] value);
    bit_length = '0;
    for (int i = 0; i < 20; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  logic               walk_start;
  logic               leaf_possible;
  logic               leaf_valid;
  logic [29:0]        leaf_data;
  logic               property_fault;
  logic               form;
  logic               fetch;
  logic               fetched;
  logic [314:0]       properties;
  logic signed [19:0] gradient;
  logic signed [19:0] previous_gradient;
  logic signed [17:0] predicted;
  logic               rows_load;
  logic [8:0]         rows_width;
  logic [8:0]         rows_height;
  logic               advance;
  logic               last_in_row;
  logic               last_in_channel;
  logic signed [16:0] west;
  logic signed [16:0] west_west;
  logic signed [16:0] north;
  logic signed [16:0] north_west;
  logic signed [16:0] north_east;
  logic signed [16:0] north_north;
  logic signed [16:0] north_east_east;

  // sequencing
  logic       in_flight;
  logic       issue;
  logic       c1;
  logic       c2;
  logic       c3;
  logic       c10;
  logic       waiting_token;
  logic       request_pending;
  logic [2:0] next_index;
  logic       more_channels;
  logic [2:0] first_index;
  logic       range_fault;
  logic       colour_fault;
  logic       leaf_fault;
  logic [7:0] leaf_reason;
  logic [2:0] channel_index;
  logic       finished;

  // Faults come only while a sample is in flight, so issue need not see them.
  assign issue = running & ~in_flight & ~hold;
  assign form = issue;
  assign walk_start = c1;
  assign fetch = c1;
  assign fetched = c2;

  // next coded channel after the current one, and the first one
  always_comb begin
    more_channels = 1'b0;
    next_index = channel_index;
    for (int i = 5; i >= 0; i--) begin
      if (coded[i] && 3'(i) > channel_index) begin
        more_channels = 1'b1;
        next_index = 3'(i);
      end
    end
    first_index = '0;
    for (int i = 5; i >= 0; i--) begin
      if (coded[i]) begin
        first_index = 3'(i);
      end
    end
  end

  // leaf checks
  always_comb begin
    leaf_fault = 1'b0;
    leaf_reason = REASON_NONE;
    if (property_fault) begin
      leaf_fault = 1'b1;
      leaf_reason = REASON_PROPERTY;
    end else if (leaf_valid & (leaf_data[24:21] == 4'd6)) begin
      leaf_fault = 1'b1;
      leaf_reason = REASON_SELF_CORRECTING;
    end else if (leaf_valid & (leaf_data[24:21] > 4'd13)) begin
      leaf_fault = 1'b1;
      leaf_reason = REASON_UNSUPPORTED;
    end
  end

  // leaf fields
  logic [3:0]         predictor;
  logic [3:0]         multiplier_log;
  logic [4:0]         multiplier;
  logic signed [12:0] offset;
  logic [4:0]         cluster;
  logic [5:0]         length_limit;

  always_ff @(posedge clk) begin
    if (leaf_valid) begin
      predictor <= leaf_data[24:21];
      multiplier_log <= leaf_data[20:17];
      multiplier <= {1'b0, leaf_data[16:13]} + 5'd1;
      offset <= leaf_data[12:0];
      cluster <= leaf_data[29:25];
      length_limit <= 6'd22 - 6'(leaf_data[20:17]) - 6'(bit_length(5'({1'b0, leaf_data[16:13]} + 5'd1)));
    end
  end

  assign sym_request = running & ((leaf_valid & ~leaf_fault) | request_pending);
  assign sym_may_request = leaf_possible | request_pending;
  assign sym_cluster = request_pending ? cluster : leaf_data[29:25];

  // unpack and scale
  logic               magnitude_fault;
  logic signed [19:0] unpacked;
  logic signed [24:0] product;
  logic signed [21:0] scaled;
  logic               scale_fault;
  logic signed [21:0] residual;
  logic signed [12:0] offset_q;
  logic signed [17:0] prediction;
  logic               overflow;

  assign magnitude_fault = sym_value[31:20] != 12'd0;
  assign unpacked = sym_value[0] ? ~20'(sym_value[20:1]) : 20'(sym_value[20:1]);
  assign product = 25'(unpacked) * $signed({1'b0, multiplier});
  assign scaled = 22'(40'(product) <<< multiplier_log);

  // Overflow is judged from bit lengths, which keeps the multiplier off the
  // check. With |value| below 2^B and the multiplier below 2^M, B + M of 21
  // or less fits the 22-bit residual, and 22 or more means a product of at
  // least 2^19, which no prediction brings back into range.
  logic [5:0] value_length;

  assign value_length = 6'(bit_length(sym_value[20:1])) + 6'(sym_value[0]);
  assign scale_fault = value_length >= length_limit;

  always_ff @(posedge clk) begin
    if (sym_valid & waiting_token) begin
      residual <= scaled;
      offset_q <= offset;
      prediction <= predicted;
      overflow <= magnitude_fault | scale_fault;
    end
  end

  // sample
  logic signed [22:0] sum;
  logic [223:0]       channel_slots;

  // The channel indexes have codes for eight entries, of which the table fills six.
  assign channel_slots = 224'(channel_table);

  assign sum = 23'(residual) + 23'(offset_q) + 23'(prediction);
  assign range_fault = overflow | (sum > 23'sd65535) | (sum < -23'sd65536);
  assign colour_fault = sample_entry[27] & sum[16];
  assign sample = sum[16:0];
  assign advance = c10 & ~range_fault & ~colour_fault;
  assign sample_valid = advance;
  assign sample_last = last_in_channel;
  assign sample_entry = channel_slots[28*channel_index +: 28];
  assign sample_channel = channel_index;
  assign rows_width = begin_stream ? channel_slots[28*first_index +: 9] : channel_slots[28*next_index +: 9];
  assign rows_height = begin_stream ? channel_slots[28*first_index + 9 +: 9] : channel_slots[28*next_index + 9 +: 9];
  assign rows_load = begin_stream | (advance & last_in_channel & more_channels);

  always_comb begin
    fault = 1'b0;
    fault_reason = REASON_NONE;
    if (running & leaf_fault) begin
      fault = 1'b1;
      fault_reason = leaf_reason;
    end else if (c10 & range_fault) begin
      fault = 1'b1;
      fault_reason = REASON_SAMPLE_RANGE;
    end else if (c10 & colour_fault) begin
      fault = 1'b1;
      fault_reason = REASON_UNSUPPORTED;
    end
  end

  assign finished = advance & last_in_channel & ~more_channels;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      in_flight <= 1'b0;
      c1 <= 1'b0;
      c2 <= 1'b0;
      c3 <= 1'b0;
      c10 <= 1'b0;
      waiting_token <= 1'b0;
      request_pending <= 1'b0;
      channel_index <= '0;
    end else begin
      c1 <= issue;
      c2 <= c1 & running & ~stop;
      c3 <= c2;
      c10 <= sym_valid & waiting_token & ~stop;
      if (begin_stream) begin
        running <= 1'b1;
        channel_index <= first_index;
      end else if (stop | fault | finished) begin
        running <= 1'b0;
      end
      if (advance & last_in_channel & more_channels) begin
        channel_index <= next_index;
      end
      if (stop | fault) begin
        in_flight <= 1'b0;
        waiting_token <= 1'b0;
        request_pending <= 1'b0;
      end else begin
        if (issue) begin
          in_flight <= 1'b1;
        end else if (advance) begin
          in_flight <= 1'b0;
        end
        if (sym_request & sym_ready) begin
          waiting_token <= 1'b1;
          request_pending <= 1'b0;
        end else if (sym_request) begin
          request_pending <= 1'b1;
        end
        if (sym_valid) begin
          waiting_token <= 1'b0;
        end
      end
    end
  end

  // previous sample's gradient, 0 at a row start
  always_ff @(posedge clk) begin
    if (rows_load | (advance & last_in_row)) begin
      previous_gradient <= '0;
    end else if (advance) begin
      previous_gradient <= gradient;
    end
  end

  edec_lane_rows u_rows (
    .clk(clk),
    .rst(rst),
    .load(rows_load),
    .load_width(rows_width),
    .load_height(rows_height),
    .advance(advance),
    .sample(sample),
    .fetch(fetch),
    .fetched(fetched),
    .x(sample_x),
    .y(sample_y),
    .last_in_row(last_in_row),
    .last_in_channel(last_in_channel),
    .west(west),
    .west_west(west_west),
    .north(north),
    .north_west(north_west),
    .north_east(north_east),
    .north_north(north_north),
    .north_east_east(north_east_east),
    .row_clock_enable(row_clock_enable),
    .row_ce(row_ce),
    .row_we(row_we),
    .row_addr(row_addr),
    .row_wdata(row_wdata),
    .row_rdata(row_rdata)
  );

  edec_lane_predict u_predict (
    .clk(clk),
    .form(form),
    .form_base(c1),
    .form_weighted(c3),
    .west(west),
    .west_west(west_west),
    .north(north),
    .north_west(north_west),
    .north_east(north_east),
    .north_north(north_north),
    .north_east_east(north_east_east),
    .previous_gradient(previous_gradient),
    .channel(channel_index),
    .stream(stream_id),
    .x(sample_x),
    .y(sample_y),
    .predictor(predictor),
    .properties(properties),
    .gradient(gradient),
    .prediction(predicted)
  );

  edec_lane_walker u_walker (
    .clk(clk),
    .rst(rst),
    .root_we(root_we),
    .root_data(root_data),
    .start_next(issue),
    .start(walk_start),
    .active(walking),
    .properties(properties),
    .node_read(node_read),
    .may_read(node_may_read),
    .may_leaf(leaf_possible),
    .node_addr(node_addr),
    .node_data(node_data),
    .leaf_valid(leaf_valid),
    .leaf_data(leaf_data),
    .property_fault(property_fault)
  );

endmodule
