// Channel list of a modular stream
//
// Builds the stream's channel list (ISO/IEC 18181-1, Annex H) in three steps.
// The base list is made when the section opens: the frame's channels for
// stream 0, or for a group the non-meta channels left after the global
// transforms, cropped to the group's rectangle. The stream's own transforms
// are then applied one a cycle as the header parser reads them, with the
// subset's checks. Last, each channel is marked as coded or not, so the loop
// can step from one coded channel to the next. Sizes are kept to 9 bits and
// saturate, which keeps every compare with the group size and with 256.
module edec_lane_channels (
  input  logic         clk,
  input  logic         rst,
  input  logic         prepare,
  input  logic         global_stream,
  input  logic [15:0]  group,
  input  logic [15:0]  frame_width,
  input  logic [15:0]  frame_height,
  input  logic [2:0]   frame_channels,
  input  logic         group_dim_256,
  input  logic [49:0]  global_transforms,
  input  logic [1:0]   global_transform_count,
  output logic         ready,
  output logic         no_channels,
  input  logic         apply,
  input  logic [24:0]  transform,
  output logic         apply_done,
  output logic         apply_fault,
  output logic [7:0]   apply_reason,
  input  logic         finish,
  output logic         done,
  output logic         fault,
  output logic [7:0]   fault_reason,
  output logic [167:0] channel_table,
  output logic [5:0]   coded,
  output logic [8:0]   longest_row,
  output logic [16:0]  stream_id
);

  import edec_pkg::*;

  // Entry: [8:0] width, [17:9] height, [18] meta, [20:19] kind,
  // [26:21] parameter, [27] global palette meta-channel
  localparam int unsigned ENTRIES = 6;

  typedef enum logic [3:0] {
    IDLE,
    DIVIDE,
    GEOMETRY,
    BASE,
    GLOBAL_LIST,
    CROP,
    OPEN,
    CHECK,
    LONGEST
  } state_t;

  state_t      state;
  logic [27:0] list [ENTRIES];
  logic [3:0]  count;
  logic [3:0]  meta_count;
  logic [1:0]  step;
  logic        seen_rct;
  logic        seen_palette;
  logic [8:0]  dim;
  logic [3:0]  dim_log;
  logic [8:0]  frame_width_short;
  logic [8:0]  frame_height_short;

  assign ready = state == OPEN;
  assign no_channels = count == 4'd0;
  assign dim_log = group_dim_256 ? 4'd8 : 4'd7;
  assign dim = group_dim_256 ? 9'd256 : 9'd128;
  assign frame_width_short = frame_width > 16'd511 ? 9'd511 : frame_width[8:0];
  assign frame_height_short = frame_height > 16'd511 ? 9'd511 : frame_height[8:0];

  // group geometry
  logic [9:0]  groups_x;
  logic [9:0]  groups_y;
  logic        outside;
  logic [15:0] quotient;
  logic [9:0]  remainder;
  logic [4:0]  divide_left;
  logic [10:0] trial;
  logic [16:0] group_x0;
  logic [16:0] group_y0;
  logic [8:0]  group_width;
  logic [8:0]  group_height;
  logic [16:0] left_over_x;
  logic [16:0] left_over_y;
  logic [6:0]  lf_groups_x;
  logic [6:0]  lf_groups_y;
  logic [13:0] lf_groups;
  logic [16:0] first_group_stream;

  // The frame geometry is static during a pass, so its derived counts are
  // registered and reach the division after a few cycles of the pass.

  always_ff @(posedge clk) begin
    groups_x <= 10'(({1'b0, frame_width} + 17'(dim) - 17'd1) >> dim_log);
    groups_y <= 10'(({1'b0, frame_height} + 17'(dim) - 17'd1) >> dim_log);
    lf_groups_x <= 7'(({1'b0, frame_width} + (17'(dim) << 3) - 17'd1) >> (dim_log + 4'd3));
    lf_groups_y <= 7'(({1'b0, frame_height} + (17'(dim) << 3) - 17'd1) >> (dim_log + 4'd3));
    lf_groups <= lf_groups_x * lf_groups_y;
    first_group_stream <= 17'd18 + 17'(lf_groups) * 17'd3;
  end

  // the division leaves the group's row in the quotient and its column in
  // the remainder
  assign trial = {remainder, group[4'(divide_left - 5'd1)]} - {1'b0, groups_x};
  assign group_x0 = 17'(remainder) << dim_log;
  assign group_y0 = 17'(quotient) << dim_log;
  assign group_width = left_over_x > 17'(dim) ? dim : left_over_x[8:0];
  assign group_height = left_over_y > 17'(dim) ? dim : left_over_y[8:0];

  // One transform applied to the list. The transform is registered first
  // and applied in the next cycle, which keeps the checks off the paths from
  // the header parser and the transform list.
  logic [24:0] current;
  logic        from_global;
  logic        staged;
  logic        palette;
  logic [3:0]  first;
  logic [5:0]  field;
  logic [3:0]  span;
  logic [8:0]  colours;
  logic        deltas;
  logic [3:0]  predictor;
  logic [27:0] applied [ENTRIES];
  logic [3:0]  applied_count;
  logic        check_fault;
  logic [7:0]  check_reason;
  logic [27:0] meta_entry;
  logic [4:0]  end_channel;
  logic        covers_tagged;
  logic        over_global;
  logic [1:0]  first_kind;
  logic [5:0]  first_parameter;
  logic [24:0] incoming;

  // A palette of more than four channels always fails the range check,
  // because a list never has more than four channels that are not meta.
  // Each entry's source is decoded from the incoming transform and kept in
  // its own flops (one-hot: list[i-1], list[i], list[i+1], list[i+2], the
  // new meta-channel, empty), so no single net steers the whole list.
  logic [5:0]  source [ENTRIES];
  logic [5:0]  source_next [ENTRIES];
  logic        retag [ENTRIES];
  logic        retag_next [ENTRIES];

  assign incoming = state == GLOBAL_LIST ? global_transforms[25*step[0] +: 25] : transform;

  always_comb begin
    logic [3:0] incoming_first;
    logic [2:0] incoming_removed;
    incoming_first = incoming[4:1];
    incoming_removed = incoming[10:5] > 6'd4 ? 3'd3 : 3'(incoming[10:5] - 6'd1);
    for (int i = 0; i < ENTRIES; i++) begin
      source_next[i] = 6'b000010;
      retag_next[i] = 1'b0;
      if (incoming[0]) begin
        if (i == 0) begin
          source_next[i] = 6'b010000;
        end else if (4'(i) <= incoming_first + 4'd1) begin
          source_next[i] = 6'b000001;
        end else if (4'(i) + 4'(incoming_removed) - 4'd1 < 4'(ENTRIES)) begin
          source_next[i] = 6'b000001 << incoming_removed;
        end else begin
          source_next[i] = 6'b100000;
        end
        retag_next[i] = 4'(i) == incoming_first + 4'd1;
      end else begin
        retag_next[i] = 4'(i) >= incoming_first && 5'(i) < 5'(incoming_first) + 5'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == GLOBAL_LIST || apply) begin
      current <= incoming;
      from_global <= state == GLOBAL_LIST;
      source <= source_next;
      retag <= retag_next;
    end
  end

  assign palette = current[0];
  assign first = current[4:1];
  assign field = current[10:5];
  assign colours = current[19:11];
  assign deltas = current[20];
  assign predictor = current[24:21];
  assign span = palette ? (field > 6'd8 ? 4'd8 : field[3:0]) : 4'd3;
  assign end_channel = 5'(first) + 5'(span);

  assign first_kind = first < 4'(ENTRIES) ? list[3'(first)][20:19] : KIND_PLAIN;
  assign first_parameter = first < 4'(ENTRIES) ? list[3'(first)][26:21] : 6'd0;

  always_comb begin
    covers_tagged = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (4'(i) >= first && 5'(i) < end_channel && list[i][20:19] != KIND_PLAIN) begin
        covers_tagged = 1'b1;
      end
    end
  end

  assign over_global = covers_tagged & ~global_stream & (field == 6'd1) & (first_kind == KIND_PALETTE_COLOUR);

  // checks in the order of the format description
  always_comb begin
    check_fault = 1'b1;
    check_reason = REASON_UNSUPPORTED;
    if (~palette & (field > 6'd41)) begin
      check_reason = REASON_UNSUPPORTED;
    end else if (palette & (predictor > 4'd13)) begin
      check_reason = REASON_UNSUPPORTED;
    end else if (palette ? seen_palette : seen_rct) begin
      check_reason = REASON_UNSUPPORTED;
    end else if (first < meta_count || end_channel > 5'(count) || (palette && field == 6'd0)) begin
      check_reason = REASON_UNSUPPORTED;
    end else if (covers_tagged & ~(palette & over_global)) begin
      check_reason = REASON_UNSUPPORTED;
    end else if (palette & deltas) begin
      check_reason = REASON_UNSUPPORTED;
    end else if (palette & (colours > 9'd256)) begin
      check_reason = REASON_META_WIDTH;
    end else if (palette & (count + 4'd2 - span > 4'(ENTRIES))) begin
      check_reason = REASON_UNSUPPORTED;
    end else begin
      check_fault = 1'b0;
      check_reason = REASON_NONE;
    end
  end

  always_comb begin
    meta_entry = '0;
    meta_entry[8:0] = colours;
    meta_entry[17:9] = 9'(span);
    meta_entry[18] = 1'b1;
    if (global_stream) begin
      meta_entry[27] = 1'b1;
    end else if (over_global) begin
      meta_entry[20:19] = KIND_PALETTE_COLOUR;
      meta_entry[26:21] = first_parameter;
    end
  end

  // A palette inserts its meta-channel at the front and keeps the first of
  // its channels as the index channel.
  logic [1:0] retag_kind;

  assign retag_kind = ~palette ? KIND_RCT : (global_stream | from_global) ? KIND_PALETTE_COLOUR : KIND_PALETTE_INDEX;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      applied[i] = ({28{source[i][0]}} & (i > 0 ? list[(i + ENTRIES - 1) % ENTRIES] : 28'd0))
                 | ({28{source[i][1]}} & list[i])
                 | ({28{source[i][2]}} & (i + 1 < ENTRIES ? list[(i + 1) % ENTRIES] : 28'd0))
                 | ({28{source[i][3]}} & (i + 2 < ENTRIES ? list[(i + 2) % ENTRIES] : 28'd0))
                 | ({28{source[i][4]}} & meta_entry);
      if (retag[i]) begin
        applied[i][20:19] = retag_kind;
        applied[i][26:21] = field;
      end
    end
    applied_count = palette ? count + 4'd2 - span : count;
  end

  assign apply_fault = fault;
  assign apply_reason = fault_reason;


  // Stream 0 codes the meta-channels and then the other channels up to the
  // first one larger than a group. Empty channels are skipped everywhere.
  logic [ENTRIES-1:0] coded_now;
  logic [2:0]         scan;
  logic [7:0]         scan_coded;
  logic [7:0][8:0]    scan_width;

  // the coded flags and widths as seen by scan, which has codes for eight entries
  always_comb begin
    scan_coded = 8'(coded);
    scan_width = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      scan_width[i] = list[i][8:0];
    end
  end

  always_comb begin
    logic stopped;
    stopped = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic empty;
      logic too_large;
      empty = 4'(i) >= count || list[i][8:0] == 9'd0 || list[i][17:9] == 9'd0;
      too_large = ~list[i][18] & (list[i][8:0] > dim || list[i][17:9] > dim);
      if (~empty & too_large) begin
        stopped = 1'b1;
      end
      coded_now[i] = ~empty & (list[i][18] | ~stopped);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      channel_table[28*i +: 28] = list[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      fault <= 1'b0;
      fault_reason <= REASON_NONE;
      coded <= '0;
      staged <= 1'b0;
      apply_done <= 1'b0;
    end else begin
      done <= 1'b0;
      fault <= 1'b0;
      apply_done <= state == CHECK;
      if (prepare) begin
        state <= global_stream ? BASE : DIVIDE;
        quotient <= '0;
        remainder <= '0;
        divide_left <= 5'd16;
        stream_id <= '0;
        coded <= '0;
      end else begin
        case (state)
          DIVIDE: begin
            if (divide_left == 5'd0) begin
              state <= GEOMETRY;
              stream_id <= first_group_stream + 17'(group);
              left_over_x <= {1'b0, frame_width} - group_x0;
              left_over_y <= {1'b0, frame_height} - group_y0;
              outside <= quotient >= {6'd0, groups_y};
            end else begin
              divide_left <= divide_left - 5'd1;
              if (trial[10]) begin
                remainder <= {remainder[8:0], group[4'(divide_left - 5'd1)]};
                quotient <= {quotient[14:0], 1'b0};
              end else begin
                remainder <= trial[9:0];
                quotient <= {quotient[14:0], 1'b1};
              end
            end
          end
          GEOMETRY: begin
            state <= BASE;
            if (outside) begin
              state <= IDLE;
              fault <= 1'b1;
              fault_reason <= REASON_UNSUPPORTED;
            end
          end
          BASE: begin
            for (int i = 0; i < ENTRIES; i++) begin
              list[i] <= '0;
              if (3'(i) < frame_channels) begin
                list[i][8:0] <= frame_width_short;
                list[i][17:9] <= frame_height_short;
              end
            end
            count <= {1'b0, frame_channels};
            meta_count <= '0;
            step <= '0;
            seen_rct <= 1'b0;
            seen_palette <= 1'b0;
            staged <= 1'b0;
            state <= global_stream ? OPEN : GLOBAL_LIST;
          end
          GLOBAL_LIST: begin
            staged <= ~staged;
            if (step == global_transform_count) begin
              state <= CROP;
            end else if (staged) begin
              list <= applied;
              count <= applied_count;
              step <= step + 2'd1;
              if (palette) begin
                meta_count <= meta_count + 4'd1;
              end
            end
          end
          // Stream 0's list has at most one palette, so one meta-channel. Its other
          // channels are all of the frame's size, so stream 0 has coded them all when
          // the frame fits one group, and the group's list is then empty.
          CROP: begin
            for (int i = 0; i < ENTRIES; i++) begin
              list[i] <= '0;
              if (4'(i) + meta_count < count) begin
                list[i] <= meta_count[0] ? list[(i + 1) % ENTRIES] : list[i];
                list[i][8:0] <= group_width;
                list[i][17:9] <= group_height;
              end
            end
            count <= count - meta_count;
            if (frame_width_short <= dim && frame_height_short <= dim) begin
              count <= '0;
            end
            meta_count <= '0;
            state <= OPEN;
          end
          OPEN: begin
            if (apply) begin
              state <= CHECK;
            end else if (finish) begin
              state <= LONGEST;
              coded <= coded_now;
              longest_row <= '0;
              scan <= '0;
            end
          end
          // A faulty transform ends the stream, so the list may take it anyway.
          CHECK: begin
            list <= applied;
            count <= applied_count;
            if (check_fault) begin
              state <= IDLE;
              fault <= 1'b1;
              fault_reason <= check_reason;
            end else begin
              state <= OPEN;
              if (palette) begin
                meta_count <= meta_count + 4'd1;
                seen_palette <= 1'b1;
              end else begin
                seen_rct <= 1'b1;
              end
            end
          end
          LONGEST: begin
            scan <= scan + 3'd1;
            if (scan_coded[scan] && scan_width[scan] > longest_row) begin
              longest_row <= scan_width[scan];
            end
            if (scan == 3'(ENTRIES - 1)) begin
              state <= IDLE;
              done <= 1'b1;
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
