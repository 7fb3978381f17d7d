// Codestream port and routing of beats to the lane input FIFOs
//
// Every accepted beat is captured at the port, then moves either to the output register that
// feeds the lanes or, when that register is blocked or a beat is already waiting, into a
// two-entry skid queue. cs_tready is registered and falls while the skid holds a beat, which is
// exactly enough room for the beats already on their way. After a core reset, beats are dropped
// until a global-section descriptor arrives.
module edec_ingest
  import edec_pkg::*;
#(
  parameter int unsigned LANES = 4
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [127:0]       cs_tdata,
  input  logic [15:0]        cs_tkeep,
  input  logic               cs_tlast,
  input  logic [1:0]         cs_tdest,
  input  logic               cs_tuser,
  input  logic               cs_tvalid,
  output logic               cs_tready,
  output logic [3:0]         cs_req,

  output logic [LANES-1:0]   in_valid,
  input  logic [LANES-1:0]   in_ready,
  output logic [127:0]       in_data,
  output logic [15:0]        in_keep,
  output logic               in_last,
  output logic               in_desc,
  input  logic [LANES-1:0]   in_room4
);

  typedef struct packed {
    logic [1:0]   dest;
    logic         desc;
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
  } beat_t;

  logic             ready_q;
  logic             capture_valid;
  beat_t            capture;
  logic             capture_global;
  logic             capture_keep;
  logic             synced;

  beat_t            skid [2];
  logic             skid_head;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             skid_push;
  logic             skid_pop;

  // The destination travels as the one-hot out_lane instead.
  // verilator lint_off UNUSEDSIGNAL
  beat_t            out_beat;
  // verilator lint_on UNUSEDSIGNAL
  logic [LANES-1:0] out_lane;
  logic             out_fire;
  logic             out_free;
  logic             out_load;
  beat_t            out_source;

  logic             port_accept;
  logic [3:0]       request_next;
  logic [3:0]       request_q;

  // port capture
  assign port_accept = cs_tvalid & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= port_accept;
    end
  end

  always_ff @(posedge clk) begin
    capture.dest <= cs_tdest;
    capture.desc <= cs_tuser;
    capture.last <= cs_tlast;
    capture.keep <= cs_tkeep;
    capture.data <= cs_tdata;
  end

  // discard until a global descriptor
  assign capture_global = capture.desc & (capture.data[3:0] == SECTION_GLOBAL);
  assign capture_keep = capture_valid & (synced | capture_global) & (32'(capture.dest) < LANES);

  always_ff @(posedge clk) begin
    if (rst) begin
      synced <= 1'b0;
    end else if (capture_valid & capture_global) begin
      synced <= 1'b1;
    end
  end

  // output register and skid
  assign out_fire = |(out_lane & in_ready);
  assign out_free = ~(|out_lane) | out_fire;
  assign skid_pop = (skid_count != 2'd0) & out_free;
  assign skid_push = capture_keep & ((skid_count != 2'd0) | ~out_free);
  assign out_load = skid_pop | (capture_keep & (skid_count == 2'd0) & out_free);
  assign out_source = (skid_count != 2'd0) ? skid[skid_head] : capture;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_head ^ skid_count[0]] <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head <= 1'b0;
      skid_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
      skid_count <= skid_count_next;
      ready_q <= skid_count_next == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_lane <= '0;
    end else if (out_load) begin
      out_lane <= '0;
      out_lane[out_source.dest] <= 1'b1;
    end else if (out_free) begin
      out_lane <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_beat <= out_source;
    end
  end

  assign in_valid = out_lane;
  assign in_data = out_beat.data;
  assign in_keep = out_beat.keep;
  assign in_last = out_beat.last;
  assign in_desc = out_beat.desc;

  // Chunk requests. A lane is offered a chunk only when no beat for it is anywhere in the
  // ingest, including the one the port takes in this cycle, so its FIFO room is exact.
  always_comb begin
    request_next = 4'd0;
    for (int i = 0; i < LANES; i++) begin
      request_next[i] = in_room4[i]
                        & ~(port_accept & (cs_tdest == 2'(i)))
                        & ~(capture_valid & (capture.dest == 2'(i)))
                        & ~((skid_count != 2'd0) & (skid[skid_head].dest == 2'(i)))
                        & ~((skid_count == 2'd2) & (skid[~skid_head].dest == 2'(i)))
                        & ~out_lane[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 4'd0;
    end else begin
      request_q <= request_next;
    end
  end

  // Both port outputs read 0 in reset even with the clock stopped.
  assign cs_tready = ready_q & ~rst;
  assign cs_req = request_q & {4{~rst}};

endmodule
