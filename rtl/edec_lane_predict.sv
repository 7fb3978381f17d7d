// Properties and fixed predictors of one sample
//
// The neighbours stay in their flops for the whole sample, so the properties
// that are plain neighbours or positions are used straight from them, and the
// computed ones (4, 5 and 8 to 14) are registered in the sample's first cycle
// for the walker. The prediction is formed from the same flops when the
// token arrives, for the leaf's predictor only. The compares of predictors 4
// and 5 are registered with the properties, and predictor 13 is completed in
// the fourth cycle, once NEE has come from the row memory, which is still
// before any token. Predictor 6 is never formed because its leaves are flagged.
module edec_lane_predict (
  input  logic               clk,
  input  logic               form,
  input  logic               form_base,
  input  logic               form_weighted,
  input  logic signed [16:0] west,
  input  logic signed [16:0] west_west,
  input  logic signed [16:0] north,
  input  logic signed [16:0] north_west,
  input  logic signed [16:0] north_east,
  input  logic signed [16:0] north_north,
  input  logic signed [16:0] north_east_east,
  input  logic signed [19:0] previous_gradient,
  input  logic        [2:0]  channel,
  input  logic        [16:0] stream,
  input  logic        [7:0]  x,
  input  logic        [7:0]  y,
  input  logic        [3:0]  predictor,
  output logic      [314:0]  properties,
  output logic signed [19:0] gradient,
  output logic signed [17:0] prediction
);

  // computed properties, registered
  logic signed [19:0] west_w;
  logic signed [19:0] north_w;
  logic signed [19:0] north_west_w;
  logic signed [19:0] north_east_w;
  logic signed [19:0] north_north_w;
  logic signed [19:0] west_west_w;
  logic signed [19:0] absolute [4:5];
  logic signed [19:0] computed [8:14];

  assign west_w = 20'(west);
  assign north_w = 20'(north);
  assign north_west_w = 20'(north_west);
  assign north_east_w = 20'(north_east);
  assign north_north_w = 20'(north_north);
  assign west_west_w = 20'(west_west);

  always_ff @(posedge clk) begin
    if (form) begin
      absolute[4] <= north_w < 0 ? -north_w : north_w;
      absolute[5] <= west_w < 0 ? -west_w : west_w;
      computed[8] <= west_w - previous_gradient;
      computed[9] <= west_w + north_w - north_west_w;
      computed[10] <= west_w - north_west_w;
      computed[11] <= north_west_w - north_w;
      computed[12] <= north_w - north_east_w;
      computed[13] <= north_w - north_north_w;
      computed[14] <= west_w - west_west_w;
    end
  end

  assign gradient = computed[9];

  always_comb begin
    properties = '0;
    properties[0 +: 21] = 21'({18'd0, channel});
    properties[21 +: 21] = 21'({4'd0, stream});
    properties[42 +: 21] = 21'({13'd0, y});
    properties[63 +: 21] = 21'({13'd0, x});
    properties[84 +: 21] = 21'(absolute[4]);
    properties[105 +: 21] = 21'(absolute[5]);
    properties[126 +: 21] = 21'(north);
    properties[147 +: 21] = 21'(west);
    for (int i = 8; i < 15; i++) begin
      properties[21*i +: 21] = 21'(computed[i]);
    end
  end

  // fixed predictors
  logic signed [17:0] north_west_s;
  logic signed [17:0] low;
  logic signed [17:0] high;
  logic signed [17:0] gradient_raw;
  logic        [16:0] north_step;
  logic        [16:0] west_step;
  logic signed [22:0] weighted_sum;
  logic signed [22:0] weighted_rounded;

  function automatic logic signed [17:0] halve(input logic signed [17:0] a, input logic signed [17:0] b);
    logic signed [17:0] sum;
    sum = a + b;
    halve = (sum + $signed({17'd0, sum[17]})) >>> 1;
  endfunction

  assign north_west_s = 18'(north_west);
  assign low = north < west ? 18'(north) : 18'(west);
  assign high = north < west ? 18'(west) : 18'(north);
  assign gradient_raw = 18'(north) + 18'(west) - north_west_s;

  // select compares |N - NW| against |W - NW|
  logic               select_west;
  logic               above_high;
  logic               below_low;
  logic signed [17:0] weighted;

  always_comb begin
    north_step = 17'(north > north_west ? 18'(north) - north_west_s : north_west_s - 18'(north));
    west_step = 17'(west > north_west ? 18'(west) - north_west_s : north_west_s - 18'(west));
  end

  always_ff @(posedge clk) begin
    if (form) begin
      select_west <= north_step < west_step;
      above_high <= north_west_s > high;
      below_low <= north_west_s < low;
    end
    if (form_weighted) begin
      weighted <= 18'(weighted_rounded >>> 4);
    end
  end

  // Predictor 13 is summed in three steps: two partial sums with the
  // properties, their sum a cycle later, and NEE once it has arrived.
  // Divisions truncate toward zero.
  logic signed [22:0] weighted_near;
  logic signed [22:0] weighted_far;
  logic signed [22:0] weighted_base;

  always_ff @(posedge clk) begin
    if (form) begin
      weighted_near <= 23'(north) * 23'sd6 + 23'(west) * 23'sd7;
      weighted_far <= 23'sd8 + 23'(north_east) * 23'sd3 + 23'(west_west) - 23'(north_north) * 23'sd2;
    end
    if (form_base) begin
      weighted_base <= weighted_near + weighted_far;
    end
  end

  always_comb begin
    weighted_sum = weighted_base + 23'(north_east_east);
    weighted_rounded = weighted_sum + (weighted_sum[22] ? 23'sd15 : 23'sd0);
  end

  always_comb begin
    case (predictor)
      4'd1: prediction = 18'(west);
      4'd2: prediction = 18'(north);
      4'd3: prediction = halve(18'(west), 18'(north));
      4'd4: prediction = select_west ? 18'(west) : 18'(north);
      4'd5: begin
        if (above_high) begin
          prediction = low;
        end else if (below_low) begin
          prediction = high;
        end else begin
          prediction = gradient_raw;
        end
      end
      4'd7: prediction = 18'(north_east);
      4'd8: prediction = north_west_s;
      4'd9: prediction = 18'(west_west);
      4'd10: prediction = halve(18'(west), north_west_s);
      4'd11: prediction = halve(north_west_s, 18'(north));
      4'd12: prediction = halve(18'(north), 18'(north_east));
      4'd13: prediction = weighted;
      default: prediction = '0;
    endcase
  end

endmodule
