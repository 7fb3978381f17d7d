// Register file and the crossings between the reference and core domains
//
// The register port and every register live on the reference clock. START, core register reads
// and the flag and pass-done reports cross by toggles through two-flop synchronizers, and the
// data beside each toggle is held until the far side has taken it, through a core reset too,
// because the toggles themselves reset with rst_n alone. While the core is in reset
// every edge detector loads its synchronized input, so no toggle left over from before the
// reset is taken as an event, and an access waiting on the core ends with an error.
module edec_regs
  import edec_pkg::*;
#(
  parameter int unsigned LANES = 4,
  parameter int unsigned FLAG_SOURCES = LANES
) (
  // reference domain
  input  logic                          clk_reg,
  input  logic                          rst_reg,
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [7:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_ack,
  output logic                          reg_irq,

  input  logic                          lock_status,
  input  logic                          lock_lost_status,
  input  logic                          core_in_reset_status,
  output logic                          core_reset_request,
  output logic                          pll_enable,
  output logic [5:0]                    pll_div_r,
  output logic [11:0]                   pll_div_f,
  output logic [2:0]                    pll_div_q,
  output logic                          lock_lost_clear,

  // core domain
  input  logic                          clk_core,
  input  logic                          rst_core,
  input  logic                          rst_core_power,
  output logic                          pass_start,
  output logic [15:0]                   image_width,
  output logic [15:0]                   image_height,
  output logic [2:0]                    channels,
  output logic                          group_dim,
  input  logic                          stream_end,
  input  logic [31:0]                   sample_count,
  input  logic [LANES-1:0]              lane_busy,
  input  logic                          setup_busy,
  input  logic                          pass_failed,

  input  logic [FLAG_SOURCES-1:0]       flag_valid,
  input  logic [FLAG_SOURCES-1:0][15:0] flag_group,
  input  logic [FLAG_SOURCES-1:0][7:0]  flag_reason,
  input  logic [FLAG_SOURCES-1:0]       flag_global,
  output logic [FLAG_SOURCES-1:0]       flag_ready
);

  localparam int unsigned FLAG_DEPTH = 8;
  localparam int unsigned FLAG_BITS = 25;
  localparam int unsigned SOURCE_BITS = $clog2(FLAG_SOURCES);

  // ---------------------------------------------------------------------------------------
  // reference domain
  // ---------------------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT_CORE,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;
  logic [31:0]   rdata_q;
  logic          ack_q;
  logic          irq_q;

  logic [7:0]    irq_enable;
  logic [31:0]   image_size_q;
  logic [12:0]   frame_q;
  logic          pass_busy_ref;
  logic          pass_done_ref;
  logic          access_error;
  logic          flag_overflow;

  logic          start_toggle;
  logic          read_toggle;
  logic [7:0]    read_addr_ref;
  logic          flag_ack_toggle;

  logic          read_response_sync;
  logic          read_response_seen;
  logic          flag_request_sync;
  logic          flag_request_seen;
  logic          done_sync;
  logic          done_seen;
  logic          absorb_delay;
  logic          absorb;
  logic          read_response_event;
  logic          flag_request_event;
  logic          done_event;

  logic [FLAG_BITS-1:0] flag_fifo [FLAG_DEPTH];
  logic [2:0]    flag_head;
  logic [2:0]    flag_tail;
  logic [3:0]    flag_count;
  logic          flag_push;
  logic          flag_pop;

  logic [31:0]   read_response_data;
  logic [FLAG_BITS-1:0] flag_message;
  logic          read_response_toggle;
  logic          flag_request_toggle;
  logic          done_toggle;

  logic          access_new;
  logic          access_local;
  logic          local_write;
  logic          start_write;
  logic          start_accept;
  logic [31:0]   local_rdata;
  logic [7:0]    status;
  logic [FLAG_BITS-1:0] flag_head_entry;

  // Edge detectors hold the synchronized value while the core is in reset and for one cycle
  // after, because the toggles and the reset release can resolve one cycle apart.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      absorb_delay <= 1'b1;
    end else begin
      absorb_delay <= core_in_reset_status;
    end
  end

  assign absorb = core_in_reset_status | absorb_delay;

  edec_sync2 u_read_response_sync (
    .clk(clk_reg),
    .arst(1'b0),
    .d(read_response_toggle),
    .q(read_response_sync)
  );

  edec_sync2 u_flag_request_sync (
    .clk(clk_reg),
    .arst(1'b0),
    .d(flag_request_toggle),
    .q(flag_request_sync)
  );

  edec_sync2 u_done_sync (
    .clk(clk_reg),
    .arst(1'b0),
    .d(done_toggle),
    .q(done_sync)
  );

  always_ff @(posedge clk_reg) begin
    read_response_seen <= read_response_sync;
    flag_request_seen <= flag_request_sync;
    done_seen <= done_sync;
  end

  assign read_response_event = (read_response_sync ^ read_response_seen) & ~absorb & ~rst_reg;
  assign flag_request_event = (flag_request_sync ^ flag_request_seen) & ~absorb & ~rst_reg;
  assign done_event = (done_sync ^ done_seen) & ~absorb & ~rst_reg;

  // access decode
  assign access_new = (access_state == ACCESS_IDLE) & reg_req;
  assign access_local = reg_addr < REG_CORE_SAMPLES;
  assign local_write = access_new & access_local & reg_write;
  assign start_write = local_write & (reg_addr == REG_START);
  assign start_accept = start_write & ~pass_busy_ref & ~core_in_reset_status;
  assign flag_pop = local_write & (reg_addr == REG_FLAG_POP) & (flag_count != 4'd0);
  assign flag_push = flag_request_event & ((flag_count != FLAG_DEPTH[3:0]) | flag_pop);

  assign status = {flag_overflow, access_error, flag_count != 4'd0, pass_done_ref, pass_busy_ref,
                   core_in_reset_status, lock_lost_status, lock_status};

  assign flag_head_entry = flag_fifo[flag_head];

  always_comb begin
    local_rdata = 32'd0;
    case (reg_addr)
      REG_ID: local_rdata = ID_VALUE;
      REG_CTRL: local_rdata = {30'd0, pll_enable, core_reset_request};
      REG_PLL_DIV: local_rdata = {5'd0, pll_div_q, 4'd0, pll_div_f, 2'd0, pll_div_r};
      REG_STATUS: local_rdata = {24'd0, status};
      REG_IMAGE_SIZE: local_rdata = image_size_q;
      REG_FRAME: local_rdata = {19'd0, frame_q};
      REG_IRQ_ENABLE: local_rdata = {24'd0, irq_enable};
      REG_FLAG: begin
        if (flag_count != 4'd0) begin
          local_rdata = {1'b1, flag_head_entry[24], 6'd0, flag_head_entry[23:0]};
        end
      end
      default: local_rdata = 32'd0;
    endcase
  end

  // access sequence
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      access_state <= ACCESS_IDLE;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
      read_toggle <= 1'b0;
      read_addr_ref <= 8'd0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (reg_req) begin
            if (access_local) begin
              ack_q <= 1'b1;
              rdata_q <= reg_write ? 32'd0 : local_rdata;
              access_state <= ACCESS_ACK;
            end else if (reg_write | core_in_reset_status) begin
              ack_q <= 1'b1;
              rdata_q <= 32'd0;
              access_state <= ACCESS_ACK;
            end else begin
              read_toggle <= ~read_toggle;
              read_addr_ref <= reg_addr;
              access_state <= ACCESS_WAIT_CORE;
            end
          end
        end
        ACCESS_WAIT_CORE: begin
          if (core_in_reset_status) begin
            ack_q <= 1'b1;
            rdata_q <= 32'd0;
            access_state <= ACCESS_ACK;
          end else if (read_response_event) begin
            ack_q <= 1'b1;
            rdata_q <= read_response_data;
            access_state <= ACCESS_ACK;
          end
        end
        default: begin
          ack_q <= 1'b0;
          rdata_q <= 32'd0;
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // local registers
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      core_reset_request <= 1'b1;
      pll_enable <= 1'b0;
      pll_div_r <= 6'd48;
      pll_div_f <= 12'd2125;
      pll_div_q <= 3'd2;
      image_size_q <= 32'd0;
      frame_q <= 13'd0;
      irq_enable <= 8'd0;
      start_toggle <= 1'b0;
    end else begin
      if (local_write) begin
        case (reg_addr)
          REG_CTRL: begin
            core_reset_request <= reg_wdata[0];
            pll_enable <= reg_wdata[1];
          end
          REG_PLL_DIV: begin
            pll_div_r <= reg_wdata[5:0];
            pll_div_f <= reg_wdata[19:8];
            pll_div_q <= reg_wdata[26:24];
          end
          REG_IMAGE_SIZE: image_size_q <= reg_wdata;
          REG_FRAME: frame_q <= {reg_wdata[12], 3'd0, reg_wdata[8:4], 1'b0, reg_wdata[2:0]};
          REG_IRQ_ENABLE: irq_enable <= {reg_wdata[7:4], 2'd0, reg_wdata[1], 1'b0};
          default: ;
        endcase
      end
      if (start_accept) begin
        start_toggle <= ~start_toggle;
      end
    end
  end

  assign lock_lost_clear = local_write & (reg_addr == REG_STATUS) & reg_wdata[1];

  // Sticky bits: a set in the cycle of a clearing write wins, so no event is lost.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      pass_busy_ref <= 1'b0;
      pass_done_ref <= 1'b0;
      access_error <= 1'b0;
      flag_overflow <= 1'b0;
    end else begin
      if (start_accept) begin
        pass_busy_ref <= 1'b1;
      end else if (done_event | absorb) begin
        pass_busy_ref <= 1'b0;
      end

      if (done_event) begin
        pass_done_ref <= 1'b1;
      end else if (local_write & (reg_addr == REG_STATUS) & reg_wdata[4]) begin
        pass_done_ref <= 1'b0;
      end

      if ((start_write & ~start_accept) | (access_new & ~access_local & ~reg_write & core_in_reset_status)
          | ((access_state == ACCESS_WAIT_CORE) & core_in_reset_status)) begin
        access_error <= 1'b1;
      end else if (local_write & (reg_addr == REG_STATUS) & reg_wdata[6]) begin
        access_error <= 1'b0;
      end

      if (flag_request_event & ~flag_push) begin
        flag_overflow <= 1'b1;
      end else if (local_write & (reg_addr == REG_STATUS) & reg_wdata[7]) begin
        flag_overflow <= 1'b0;
      end
    end
  end

  // flag FIFO
  always_ff @(posedge clk_reg) begin
    if (flag_push) begin
      flag_fifo[flag_tail] <= flag_message;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      flag_head <= 3'd0;
      flag_tail <= 3'd0;
      flag_count <= 4'd0;
      flag_ack_toggle <= 1'b0;
    end else begin
      if (flag_push) begin
        flag_tail <= flag_tail + 3'd1;
      end
      if (flag_pop) begin
        flag_head <= flag_head + 3'd1;
      end
      if (flag_push & ~flag_pop) begin
        flag_count <= flag_count + 4'd1;
      end else if (flag_pop & ~flag_push) begin
        flag_count <= flag_count - 4'd1;
      end
      if (flag_request_event) begin
        flag_ack_toggle <= ~flag_ack_toggle;
      end
    end
  end

  // interrupt
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status[7:1] & irq_enable[7:1]);
    end
  end

  assign reg_ack = ack_q & ~rst_reg;
  assign reg_rdata = rdata_q & {32{~rst_reg}};
  assign reg_irq = irq_q & ~rst_reg;

  // ---------------------------------------------------------------------------------------
  // core domain
  // ---------------------------------------------------------------------------------------

  logic                   pass_active;
  logic                   start_sync;
  logic                   start_seen;
  logic                   read_sync;
  logic                   read_seen;
  logic                   flag_ack_sync;
  logic                   flag_ack_seen;
  logic                   start_event;
  logic                   read_edge;
  logic                   read_event;
  logic                   flag_ack_event;

  logic                   geometry_valid;
  logic                   partial_valid;
  logic                   product_valid;
  logic [14:0]            partial_low;
  logic [14:0]            partial_high;
  logic                   count_valid;
  logic [9:0]             groups_x;
  logic [9:0]             groups_y;
  logic [19:0]            group_count;
  logic [19:0]            streams_expected;
  logic [19:0]            streams_seen;
  logic                   pass_complete;

  logic                   flag_busy;
  logic [FLAG_SOURCES-1:0] flag_offer;
  logic [SOURCE_BITS-1:0] flag_last;
  logic                   flag_fire;
  logic [SOURCE_BITS-1:0] flag_fire_index;
  logic [SOURCE_BITS-1:0] flag_next;
  logic [SOURCE_BITS-1:0] flag_offer_index;
  logic [3:0]             lane_busy_field;
  logic [16:0]            width_rounded;
  logic [16:0]            height_rounded;

  edec_sync2 u_start_sync (
    .clk(clk_core),
    .arst(1'b0),
    .d(start_toggle),
    .q(start_sync)
  );

  edec_sync2 u_read_sync (
    .clk(clk_core),
    .arst(1'b0),
    .d(read_toggle),
    .q(read_sync)
  );

  edec_sync2 u_flag_ack_sync (
    .clk(clk_core),
    .arst(1'b0),
    .d(flag_ack_toggle),
    .q(flag_ack_sync)
  );

  always_ff @(posedge clk_core) begin
    start_seen <= start_sync;
    read_seen <= read_sync;
    flag_ack_seen <= flag_ack_sync;
  end

  assign start_event = (start_sync ^ start_seen) & ~rst_core;
  assign read_edge = read_sync ^ read_seen;
  assign read_event = read_edge & ~rst_core;
  assign flag_ack_event = (flag_ack_sync ^ flag_ack_seen) & ~rst_core;

  // Pass start. The geometry registers are static while START travels, so taking them on the
  // synchronized toggle is safe.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pass_start <= 1'b0;
      image_width <= 16'd0;
      image_height <= 16'd0;
      channels <= 3'd0;
      group_dim <= 1'b0;
    end else begin
      pass_start <= start_event & ~pass_active;
      if (start_event & ~pass_active) begin
        image_width <= image_size_q[15:0];
        image_height <= image_size_q[31:16];
        channels <= frame_q[2:0];
        group_dim <= frame_q[12];
      end
    end
  end

  // Streams in the pass: the global one, plus one a group when the frame has more than one.
  assign width_rounded = {1'b0, image_width} + (group_dim ? 17'd255 : 17'd127);
  assign height_rounded = {1'b0, image_height} + (group_dim ? 17'd255 : 17'd127);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      geometry_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      count_valid <= 1'b0;
      groups_x <= 10'd0;
      groups_y <= 10'd0;
      partial_low <= 15'd0;
      partial_high <= 15'd0;
      group_count <= 20'd0;
      streams_expected <= 20'd0;
    end else begin
      geometry_valid <= pass_start;
      partial_valid <= geometry_valid;
      product_valid <= partial_valid;
      count_valid <= product_valid | (count_valid & ~pass_start);
      if (pass_start) begin
        groups_x <= group_dim ? 10'(width_rounded >> 8) : 10'(width_rounded >> 7);
        groups_y <= group_dim ? 10'(height_rounded >> 8) : 10'(height_rounded >> 7);
      end
      if (geometry_valid) begin
        partial_low <= groups_x * groups_y[4:0];
        partial_high <= groups_x * groups_y[9:5];
      end
      if (partial_valid) begin
        group_count <= {5'd0, partial_low} + {partial_high, 5'd0};
      end
      if (product_valid) begin
        streams_expected <= (group_count > 20'd1) ? group_count + 20'd1 : 20'd1;
      end
    end
  end

  assign pass_complete = pass_active & count_valid & ~pass_start
                         & (streams_seen == streams_expected);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pass_active <= 1'b0;
      streams_seen <= 20'd0;
    end else begin
      if (start_event & ~pass_active) begin
        pass_active <= 1'b1;
        streams_seen <= 20'd0;
      end else begin
        if (pass_complete) begin
          pass_active <= 1'b0;
        end
        if (stream_end & pass_active) begin
          streams_seen <= streams_seen + 20'd1;
        end
      end
    end
  end

  // core register reads
  always_comb begin
    lane_busy_field = 4'd0;
    lane_busy_field[LANES-1:0] = lane_busy;
  end

  // The answer loads on the edge alone, with no core reset term, so that a reset asserted close
  // to a clock edge can never flip the toggle without it.
  always_ff @(posedge clk_core) begin
    if (rst_core_power) begin
      read_response_data <= 32'd0;
    end else if (read_edge) begin
      case (read_addr_ref)
        REG_CORE_SAMPLES: read_response_data <= sample_count;
        REG_CORE_STATE: read_response_data <= {26'd0, pass_failed, setup_busy, lane_busy_field};
        default: read_response_data <= 32'd0;
      endcase
    end
  end

  // The core's own toggles reset with rst_n only, and so do the words beside them. A toggle
  // that flipped back in a core reset could reach the reference side before the reset status
  // does and look like an event, and a word cleared there would be taken in place of its data.
  always_ff @(posedge clk_core) begin
    if (rst_core_power) begin
      read_response_toggle <= 1'b0;
      flag_request_toggle <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      if (read_event) begin
        read_response_toggle <= ~read_response_toggle;
      end
      if (flag_fire) begin
        flag_request_toggle <= ~flag_request_toggle;
      end
      if (pass_complete) begin
        done_toggle <= ~done_toggle;
      end
    end
  end

  // Flag reports. One source at a time is offered the message register, so flag_ready comes
  // from a flop and no lane sees a combinational path through the arbiter.
  assign flag_fire = |(flag_valid & flag_offer);

  always_comb begin
    flag_offer_index = '0;
    for (int i = 0; i < FLAG_SOURCES; i++) begin
      if (flag_offer[i]) begin
        flag_offer_index = SOURCE_BITS'(i);
      end
    end
  end

  assign flag_fire_index = flag_offer_index;
  assign flag_next = (flag_last == SOURCE_BITS'(FLAG_SOURCES - 1)) ? '0 : flag_last + 1'b1;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      flag_busy <= 1'b0;
      flag_offer <= '0;
      flag_last <= SOURCE_BITS'(FLAG_SOURCES - 1);
    end else begin
      if (flag_fire) begin
        flag_busy <= 1'b1;
        flag_offer <= '0;
        flag_last <= flag_fire_index;
      end else if (flag_busy) begin
        if (flag_ack_event) begin
          flag_busy <= 1'b0;
        end
      end else begin
        flag_offer <= '0;
        flag_offer[flag_next] <= 1'b1;
        flag_last <= flag_next;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_power) begin
      flag_message <= '0;
    end else if (flag_fire) begin
      flag_message <= {flag_global[flag_fire_index], flag_reason[flag_fire_index],
                       flag_group[flag_fire_index]};
    end
  end

  assign flag_ready = flag_offer;

endmodule
