// Stream header parser
//
// Reads the group header that opens every modular stream (ISO/IEC 18181-1,
// Annex H) from the bit reader's peek window: use_global_tree, the weighted
// predictor header, which is skipped, and up to two RCT or palette transforms.
// A U32 field is decoded from the window in one cycle, selector and bits
// together, and consumed in the next, so the bit reader sees only flops. Each transform is
// handed to the channel list as soon as it has been read, so the faults come
// in bit order.
module edec_lane_header (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [17:0] peek,
  input  logic        avail,
  input  logic        overrun,
  output logic        consume,
  output logic [5:0]  consume_bits,
  input  logic        list_ready,
  output logic        apply,
  output logic [24:0] transform,
  input  logic        apply_done,
  input  logic        apply_fault,
  input  logic [7:0]  apply_reason,
  output logic        done,
  output logic        fault,
  output logic [7:0]  fault_reason,
  output logic        use_global_tree,
  output logic [49:0] transforms,
  output logic [1:0]  transform_count
);

  import edec_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    GLOBAL_TREE,
    WP_DEFAULT,
    WP_SKIP_FIRST,
    WP_SKIP_SECOND,
    NUM_TRANSFORMS,
    TRANSFORM_ID,
    BEGIN_CHANNEL,
    RCT_TYPE,
    NUM_CHANNELS,
    NUM_COLOURS,
    NUM_DELTAS,
    PALETTE_PREDICTOR,
    APPLY,
    CHECK,
    REJECT
  } state_t;

  state_t      state;
  logic [1:0]  remaining;
  logic        is_palette;
  logic [16:0] begin_channel;
  logic [16:0] type_or_count;
  logic [16:0] colours;
  logic        deltas;
  logic [3:0]  predictor;
  logic [7:0]  reject_reason;

  // field coding: plain bits, or U32 distributions by selector
  logic        u32_field;
  logic [4:0]  plain_bits;
  logic [4:0]  dist_bits [4];
  logic [12:0] dist_offset [4];

  always_comb begin
    u32_field = 1'b1;
    plain_bits = 5'd1;
    for (int i = 0; i < 4; i++) begin
      dist_bits[i] = 5'd0;
      dist_offset[i] = 13'(i);
    end
    case (state)
      WP_SKIP_FIRST: begin
        u32_field = 1'b0;
        plain_bits = 5'd16;
      end
      WP_SKIP_SECOND: begin
        u32_field = 1'b0;
        plain_bits = 5'd16;
      end
      NUM_TRANSFORMS: begin
        dist_bits[2] = 5'd4;
        dist_offset[2] = 13'd2;
        dist_bits[3] = 5'd8;
        dist_offset[3] = 13'd18;
      end
      BEGIN_CHANNEL: begin
        dist_bits[0] = 5'd3;
        dist_offset[0] = 13'd0;
        dist_bits[1] = 5'd6;
        dist_offset[1] = 13'd8;
        dist_bits[2] = 5'd10;
        dist_offset[2] = 13'd72;
        dist_bits[3] = 5'd13;
        dist_offset[3] = 13'd1096;
      end
      RCT_TYPE: begin
        dist_offset[0] = 13'd6;
        dist_bits[1] = 5'd2;
        dist_offset[1] = 13'd0;
        dist_bits[2] = 5'd4;
        dist_offset[2] = 13'd2;
        dist_bits[3] = 5'd6;
        dist_offset[3] = 13'd10;
      end
      NUM_CHANNELS: begin
        dist_offset[0] = 13'd1;
        dist_offset[1] = 13'd3;
        dist_offset[2] = 13'd4;
        dist_bits[3] = 5'd13;
        dist_offset[3] = 13'd1;
      end
      NUM_COLOURS: begin
        dist_bits[0] = 5'd8;
        dist_offset[0] = 13'd0;
        dist_bits[1] = 5'd10;
        dist_offset[1] = 13'd256;
        dist_bits[2] = 5'd12;
        dist_offset[2] = 13'd1280;
        dist_bits[3] = 5'd16;
        dist_offset[3] = 13'd5376;
      end
      NUM_DELTAS: begin
        dist_offset[0] = 13'd0;
        dist_bits[1] = 5'd8;
        dist_offset[1] = 13'd1;
        dist_bits[2] = 5'd10;
        dist_offset[2] = 13'd257;
        dist_bits[3] = 5'd16;
        dist_offset[3] = 13'd1281;
      end
      TRANSFORM_ID: begin
      end
      PALETTE_PREDICTOR: begin
        u32_field = 1'b0;
        plain_bits = 5'd4;
      end
      default: begin
        u32_field = 1'b0;
      end
    endcase
  end

  // one field in two cycles: decode from the window, then consume
  logic [1:0]  selector;
  logic [4:0]  value_bits;
  logic [15:0] value_mask;
  logic [15:0] field_bits_value;
  logic [5:0]  field_bits;
  logic        reading;
  logic        capture;
  logic        captured;
  logic        field_done;
  logic [15:0] held_bits_value;
  logic [12:0] held_offset;
  logic [16:0] held_value;
  logic [1:0]  held_selector;
  logic [3:0]  held_low;

  assign selector = peek[1:0];
  assign value_bits = u32_field ? dist_bits[selector] : plain_bits;
  assign value_mask = 16'((17'd1 << value_bits) - 17'd1);
  assign reading = state inside {GLOBAL_TREE, WP_DEFAULT, WP_SKIP_FIRST, WP_SKIP_SECOND, NUM_TRANSFORMS, TRANSFORM_ID,
                                 BEGIN_CHANNEL, RCT_TYPE, NUM_CHANNELS, NUM_COLOURS, NUM_DELTAS, PALETTE_PREDICTOR};
  assign capture = reading & avail & ~overrun & ~captured;
  assign field_done = captured & avail & ~overrun;
  assign consume = field_done;

  // The skipped weighted predictor fields are 51 bits, taken as 32 and 19.
  always_comb begin
    if (state == WP_SKIP_FIRST) begin
      field_bits = 6'd32;
    end else if (state == WP_SKIP_SECOND) begin
      field_bits = 6'd19;
    end else if (u32_field) begin
      field_bits = 6'd2 + 6'(value_bits);
    end else begin
      field_bits = 6'(value_bits);
    end
  end

  // the distribution's offset is added in the consuming cycle
  assign field_bits_value = (u32_field ? peek[17:2] : peek[15:0]) & value_mask;
  assign held_value = 17'(held_bits_value) + 17'(held_offset);

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
    end else if (capture) begin
      captured <= 1'b1;
    end else if (field_done | ~reading) begin
      captured <= 1'b0;
    end
    if (capture) begin
      held_bits_value <= field_bits_value;
      held_offset <= u32_field ? dist_offset[selector] : 13'd0;
      held_selector <= selector;
      held_low <= peek[3:0];
      consume_bits <= field_bits;
    end
  end

  assign transform = {predictor, deltas,
                      colours > 17'd256 ? 9'd511 : colours[8:0],
                      type_or_count > 17'd63 ? 6'd63 : type_or_count[5:0],
                      begin_channel > 17'd15 ? 4'd15 : begin_channel[3:0],
                      is_palette};
  assign apply = state == APPLY & list_ready & ~overrun;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      fault <= 1'b0;
      fault_reason <= REASON_NONE;
      transform_count <= '0;
      use_global_tree <= 1'b0;
    end else begin
      done <= 1'b0;
      fault <= 1'b0;
      if (state != IDLE && overrun) begin
        state <= IDLE;
        fault <= 1'b1;
        fault_reason <= REASON_ENDED_EARLY;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= GLOBAL_TREE;
              transform_count <= '0;
            end
          end
          GLOBAL_TREE: begin
            if (field_done) begin
              use_global_tree <= held_low[0];
              state <= WP_DEFAULT;
            end
          end
          WP_DEFAULT: begin
            if (field_done) begin
              state <= held_low[0] ? NUM_TRANSFORMS : WP_SKIP_FIRST;
            end
          end
          WP_SKIP_FIRST: begin
            if (field_done) begin
              state <= WP_SKIP_SECOND;
            end
          end
          WP_SKIP_SECOND: begin
            if (field_done) begin
              state <= NUM_TRANSFORMS;
            end
          end
          NUM_TRANSFORMS: begin
            if (field_done) begin
              remaining <= held_value[1:0];
              if (held_value == 17'd0) begin
                state <= IDLE;
                done <= 1'b1;
              end else if (held_value > 17'd2) begin
                state <= REJECT;
                reject_reason <= REASON_UNSUPPORTED;
              end else begin
                state <= TRANSFORM_ID;
              end
            end
          end
          TRANSFORM_ID: begin
            if (field_done) begin
              is_palette <= held_selector == 2'd1;
              type_or_count <= '0;
              colours <= '0;
              deltas <= 1'b0;
              predictor <= '0;
              if (held_selector == 2'd2) begin
                state <= REJECT;
                reject_reason <= REASON_SQUEEZE;
              end else if (held_selector == 2'd3) begin
                state <= REJECT;
                reject_reason <= REASON_UNSUPPORTED;
              end else begin
                state <= BEGIN_CHANNEL;
              end
            end
          end
          BEGIN_CHANNEL: begin
            if (field_done) begin
              begin_channel <= held_value;
              state <= is_palette ? NUM_CHANNELS : RCT_TYPE;
            end
          end
          RCT_TYPE: begin
            if (field_done) begin
              type_or_count <= held_value;
              state <= APPLY;
            end
          end
          NUM_CHANNELS: begin
            if (field_done) begin
              type_or_count <= held_value;
              state <= NUM_COLOURS;
            end
          end
          NUM_COLOURS: begin
            if (field_done) begin
              colours <= held_value;
              state <= NUM_DELTAS;
            end
          end
          NUM_DELTAS: begin
            if (field_done) begin
              deltas <= held_value != 17'd0;
              state <= PALETTE_PREDICTOR;
            end
          end
          PALETTE_PREDICTOR: begin
            if (field_done) begin
              predictor <= held_low;
              state <= APPLY;
            end
          end
          APPLY: begin
            if (apply) begin
              transforms[25*transform_count[0] +: 25] <= transform;
              transform_count <= transform_count + 2'd1;
              remaining <= remaining - 2'd1;
              state <= CHECK;
            end
          end
          // A field is judged in the cycle that consumes it, and a read past the end
          // shows one cycle later. The fault waits here so that ended-early wins.
          REJECT: begin
            state <= IDLE;
            fault <= 1'b1;
            fault_reason <= reject_reason;
          end
          CHECK: begin
            if (~apply_done) begin
              state <= CHECK;
            end else if (apply_fault) begin
              state <= IDLE;
              fault <= 1'b1;
              fault_reason <= apply_reason;
            end else if (remaining == 2'd0) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= TRANSFORM_ID;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
