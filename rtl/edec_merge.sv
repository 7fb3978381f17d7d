// Sample-port merge of the lane outputs, with global palette expansion
//
// Each lane hands its beats into a holding register here, and a round robin that starts at
// lane 0 sends whole held beats to the sample port. A held beat of kind 3 carries up to eight
// global palette indices; it is turned into beats of two pixels by reading one palette word a
// pixel, and its lane keeps the grant until the last of them is sent. Lane 0's palette writes
// go through a read-modify-write of the palette word, because the SRAM has no write mask. The
// port is driven from an output register with a one-entry skid behind it.
module edec_merge
  import edec_pkg::*;
#(
  parameter int unsigned LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_enable,

  input  logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0]        lane_ready,
  input  logic [LANES-1:0][127:0] lane_data,
  input  logic [LANES-1:0][15:0]  lane_keep,
  input  logic [LANES-1:0]        lane_last,
  input  logic [LANES-1:0][39:0]  lane_user,

  input  logic                    pal_wr_valid,
  input  logic [7:0]              pal_wr_index,
  input  logic [1:0]              pal_wr_comp,
  input  logic [15:0]             pal_wr_value,
  output logic                    pal_wr_ready,

  input  logic                    pass_start,

  output logic [127:0]            smp_tdata,
  output logic [15:0]             smp_tkeep,
  output logic                    smp_tlast,
  output logic [39:0]             smp_tuser,
  output logic                    smp_tvalid,
  input  logic                    smp_tready,

  output logic                    stream_end,
  output logic [31:0]             sample_count,
  output logic                    busy
);

  localparam int unsigned LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int unsigned SLOTS = 2 ** LANE_BITS;

  typedef struct packed {
    logic [3:0]   count;
    logic [39:0]  user;
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
  } beat_t;

  typedef enum logic [1:0] {
    EXP_READ_EVEN,
    EXP_CAPTURE_EVEN,
    EXP_WAIT_ODD,
    EXP_PUSH
  } expand_state_t;

  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_MERGE,
    RMW_WRITE
  } rmw_state_t;

  // holding registers
  logic [LANES-1:0]        hold_valid;
  logic [LANES-1:0][127:0] hold_data;
  logic [LANES-1:0][15:0]  hold_keep;
  logic [LANES-1:0]        hold_last;
  logic [LANES-1:0][39:0]  hold_user;

  // the holding registers as seen by exp_lane, which has codes for SLOTS lanes
  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0][15:0]  slot_keep;
  logic [SLOTS-1:0]        slot_last;
  logic [SLOTS-1:0][39:0]  slot_user;

  // arbitration
  logic [LANE_BITS-1:0]    rr_last;
  logic [LANE_BITS-1:0]    pick;
  logic                    pick_valid;
  logic                    pick_palette;
  logic                    pass_push;
  logic                    expand_start;
  logic [LANES-1:0]        release_lane;

  // expansion
  logic                    exp_active;
  expand_state_t           exp_state;
  logic [LANE_BITS-1:0]    exp_lane;
  logic [1:0]              exp_pair;
  logic [63:0]             exp_even_word;
  logic [3:0]              exp_indices;
  logic                    exp_odd_valid;
  logic                    exp_more;
  logic                    exp_read_even;
  logic                    exp_read_odd;
  logic [7:0]              exp_address;
  logic [2:0]              exp_colour_count;
  logic [15:0]             exp_component_keep;
  logic [29:0]             exp_user;
  logic                    exp_push;
  beat_t                   exp_beat;
  logic [63:0]             odd_word;

  // palette writes
  rmw_state_t              rmw_state;
  logic                    rmw_ready_q;
  logic [7:0]              rmw_index;
  logic [1:0]              rmw_comp;
  logic [15:0]             rmw_value;
  logic [63:0]             rmw_word;
  logic                    rmw_accept;
  logic                    rmw_access;

  // palette SRAM
  logic                    palette_ce;
  logic                    palette_we;
  logic [7:0]              palette_addr;
  logic [63:0]             palette_rdata;

  // output register and skid
  beat_t                   push_beat;
  logic                    push;
  beat_t                   out_beat;
  logic                    out_valid;
  beat_t                   skid_beat;
  logic                    skid_valid;
  logic                    out_fire;
  logic                    end_q;
  logic [31:0]             samples_q;
  beat_t                   pass_beat;
  logic [3:0]              pass_count;

  // lane hand-over
  assign lane_ready = ~hold_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= (hold_valid & ~release_lane) | (lane_valid & ~hold_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (lane_valid[i] & ~hold_valid[i]) begin
        hold_data[i] <= lane_data[i];
        hold_keep[i] <= lane_keep[i];
        hold_last[i] <= lane_last[i];
        hold_user[i] <= lane_user[i];
      end
    end
  end

  // round robin from the lane after the last one served
  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int step = LANES; step >= 1; step--) begin
      if (hold_valid[(32'(rr_last) + step) % LANES]) begin
        pick = LANE_BITS'((32'(rr_last) + step) % LANES);
        pick_valid = 1'b1;
      end
    end
  end

  assign pick_palette = (hold_user[pick][USER_KIND_LSB +: 2] == KIND_PALETTE_COLOUR)
                        & ~hold_user[pick][USER_END_BIT];

  // A palette write still in flight must land before any expansion reads the palette.
  assign expand_start = ~exp_active & pick_valid & pick_palette & (rmw_state == RMW_IDLE)
                        & ~pal_wr_valid;
  assign pass_push = ~exp_active & pick_valid & ~pick_palette & ~skid_valid;

  always_comb begin
    release_lane = '0;
    if (pass_push) begin
      release_lane[pick] = 1'b1;
    end
    if (exp_push & ~exp_more) begin
      release_lane[exp_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_last <= LANE_BITS'(LANES - 1);
    end else if (pass_push) begin
      rr_last <= pick;
    end else if (exp_push & ~exp_more) begin
      rr_last <= exp_lane;
    end
  end

  // pass-through beats
  always_comb begin
    pass_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      pass_count = pass_count + {3'd0, hold_keep[pick][2 * k]};
    end
    if (hold_user[pick][USER_END_BIT]) begin
      pass_count = 4'd0;
    end
  end

  assign pass_beat = '{count: pass_count, user: hold_user[pick], last: hold_last[pick],
                       keep: hold_keep[pick], data: hold_data[pick]};

  // palette expansion
  // Codes of exp_lane past the last lane read zeros, although pick never gives them.
  assign slot_data = (SLOTS * 128)'(hold_data);
  assign slot_keep = (SLOTS * 16)'(hold_keep);
  assign slot_last = SLOTS'(hold_last);
  assign slot_user = (SLOTS * 40)'(hold_user);

  always_comb begin
    exp_indices = 4'd0;
    for (int k = 0; k < 8; k++) begin
      exp_indices = exp_indices + {3'd0, slot_keep[exp_lane][2 * k]};
    end
  end

  assign exp_odd_valid = {exp_pair, 1'b1} < exp_indices[2:0] || exp_indices[3];
  assign exp_more = ({1'b0, exp_pair, 1'b0} + 4'd2) < exp_indices;
  assign exp_user = slot_user[exp_lane][29:0];
  assign exp_colour_count = (exp_user[USER_PARAM_LSB +: 6] > 6'd4) ? 3'd4
                            : exp_user[USER_PARAM_LSB +: 3];

  always_comb begin
    exp_component_keep = 16'd0;
    for (int c = 0; c < 4; c++) begin
      if (3'(c) < exp_colour_count) begin
        exp_component_keep[2 * c +: 2] = 2'b11;
        exp_component_keep[8 + 2 * c +: 2] = {2{exp_odd_valid}};
      end
    end
  end

  assign exp_read_even = exp_active & ((exp_state == EXP_READ_EVEN) | ((exp_state == EXP_PUSH) & exp_more));
  assign exp_read_odd = exp_active & ((exp_state == EXP_CAPTURE_EVEN) | (exp_state == EXP_WAIT_ODD))
                        & ~skid_valid & exp_odd_valid;

  always_comb begin
    if (exp_state == EXP_PUSH) begin
      exp_address = slot_data[exp_lane][{exp_pair + 2'd1, 5'd0} +: 8];
    end else if (exp_state == EXP_READ_EVEN) begin
      exp_address = slot_data[exp_lane][{exp_pair, 5'd0} +: 8];
    end else begin
      exp_address = slot_data[exp_lane][{exp_pair, 5'd16} +: 8];
    end
  end

  assign exp_push = exp_active & (exp_state == EXP_PUSH);
  assign odd_word = exp_odd_valid ? palette_rdata : 64'd0;

  always_comb begin
    exp_beat.data = {odd_word, exp_even_word};
    for (int c = 0; c < 4; c++) begin
      if (3'(c) >= exp_colour_count) begin
        exp_beat.data[16 * c +: 16] = 16'd0;
        exp_beat.data[64 + 16 * c +: 16] = 16'd0;
      end
    end
    exp_beat.keep = exp_component_keep;
    exp_beat.last = slot_last[exp_lane] & ~exp_more;
    exp_beat.user = {8'd0, 2'b00, exp_user[29:0]};
    exp_beat.count = {1'b0, exp_colour_count} + (exp_odd_valid ? {1'b0, exp_colour_count} : 4'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exp_active <= 1'b0;
      exp_state <= EXP_READ_EVEN;
      exp_lane <= '0;
      exp_pair <= 2'd0;
    end else if (expand_start) begin
      exp_active <= 1'b1;
      exp_state <= EXP_READ_EVEN;
      exp_lane <= pick;
      exp_pair <= 2'd0;
    end else if (exp_active) begin
      case (exp_state)
        EXP_READ_EVEN: exp_state <= EXP_CAPTURE_EVEN;
        EXP_CAPTURE_EVEN: exp_state <= skid_valid ? EXP_WAIT_ODD : EXP_PUSH;
        EXP_WAIT_ODD: exp_state <= skid_valid ? EXP_WAIT_ODD : EXP_PUSH;
        default: begin
          if (exp_more) begin
            exp_state <= EXP_CAPTURE_EVEN;
            exp_pair <= exp_pair + 2'd1;
          end else begin
            exp_active <= 1'b0;
            exp_state <= EXP_READ_EVEN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (exp_active & (exp_state == EXP_CAPTURE_EVEN)) begin
      exp_even_word <= palette_rdata;
    end
  end

  // palette read-modify-write
  assign pal_wr_ready = rmw_ready_q;
  assign rmw_accept = pal_wr_valid & rmw_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_state <= RMW_IDLE;
      rmw_ready_q <= 1'b0;
    end else begin
      case (rmw_state)
        RMW_IDLE: rmw_state <= rmw_accept ? RMW_READ : RMW_IDLE;
        RMW_READ: rmw_state <= RMW_MERGE;
        RMW_MERGE: rmw_state <= RMW_WRITE;
        default: rmw_state <= RMW_IDLE;
      endcase
      rmw_ready_q <= ((rmw_state == RMW_WRITE) | ((rmw_state == RMW_IDLE) & ~rmw_accept))
                     & ~expand_start & ~(exp_active & ~(exp_push & ~exp_more));
    end
  end

  // the read-modify-write reaches the palette in its read and write states
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_access <= 1'b0;
    end else begin
      rmw_access <= ((rmw_state == RMW_IDLE) & rmw_accept) | (rmw_state == RMW_MERGE);
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_accept) begin
      rmw_index <= pal_wr_index;
      rmw_comp <= pal_wr_comp;
      rmw_value <= pal_wr_value;
    end
    if (rmw_state == RMW_MERGE) begin
      for (int component = 0; component < 4; component++) begin
        if (rmw_comp == 2'(component)) begin
          rmw_word[16 * component +: 16] <= rmw_value;
        end else begin
          rmw_word[16 * component +: 16] <= palette_rdata[16 * component +: 16];
        end
      end
    end
  end

  assign palette_ce = (rmw_state == RMW_READ) | (rmw_state == RMW_WRITE) | exp_read_even | exp_read_odd;
  assign palette_we = rmw_state == RMW_WRITE;
  assign palette_addr = (rmw_state != RMW_IDLE) ? rmw_index : exp_address;

  edec_sram_256x64 u_palette (
    .clk(clk),
    .reset(rst),
    .scan_enable(scan_enable),
    .clock_enable(exp_active | rmw_access),
    .ce(palette_ce),
    .we(palette_we),
    .addr(palette_addr),
    .wdata(rmw_word),
    .rdata(palette_rdata)
  );

  // output register and skid
  assign push = pass_push | exp_push;
  assign push_beat = exp_push ? exp_beat : pass_beat;
  assign out_fire = out_valid & smp_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (~out_valid | out_fire) begin
      out_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_valid | out_fire) begin
      out_beat <= skid_valid ? skid_beat : push_beat;
    end else if (push) begin
      skid_beat <= push_beat;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      end_q <= 1'b0;
      samples_q <= 32'd0;
    end else begin
      end_q <= out_fire & out_beat.user[USER_END_BIT];
      if (pass_start) begin
        samples_q <= 32'd0;
      end else if (out_fire) begin
        samples_q <= samples_q + {28'd0, out_beat.count};
      end
    end
  end

  assign smp_tdata = out_beat.data;
  assign smp_tkeep = out_beat.keep;
  // The beat register has no reset, so TLAST is qualified to stay known while no beat is offered.
  assign smp_tlast = out_beat.last & out_valid;
  assign smp_tuser = out_beat.user;
  assign smp_tvalid = out_valid & ~rst;

  // palette read data is taken only in the cycle after a read, and by one reader at a time
  palette_even_read: assert property (@(posedge clk) disable iff (rst)
    exp_active && (exp_state == EXP_CAPTURE_EVEN) |-> $past(palette_ce && !palette_we));
  palette_odd_read: assert property (@(posedge clk) disable iff (rst)
    exp_push && exp_odd_valid |-> $past(palette_ce && !palette_we));
  palette_merge_read: assert property (@(posedge clk) disable iff (rst)
    (rmw_state == RMW_MERGE) |-> $past(palette_ce && !palette_we));
  palette_one_user: assert property (@(posedge clk) disable iff (rst)
    !(exp_active && (rmw_state != RMW_IDLE)));

  assign stream_end = end_q;
  assign sample_count = samples_q;
  assign busy = (|hold_valid) | (|lane_valid) | pal_wr_valid | exp_active | (rmw_state != RMW_IDLE)
                | out_valid | skid_valid | end_q;

endmodule
