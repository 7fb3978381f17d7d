// Output packer and palette writes
//
// Samples are gathered eight to a beat. A full beat is held until the next
// sample of its channel arrives, because only then is it known not to be the
// channel's last beat (a flagged sample ends the channel early, and the beat
// before it must carry the last flag). Beats move from the gather flops to
// the output flops. A beat comes at most every 64 cycles, so the loop waits
// only when a held beat meets a full output register that the merge unit
// has not taken for that long. Samples of the global palette's meta-channel
// go to the merge unit's palette memory instead.
module edec_lane_packer (
  input  logic               clk,
  input  logic               rst,
  input  logic               sample_valid,
  input  logic signed [16:0] sample,
  input  logic               sample_last,
  input  logic [27:18]       sample_entry,
  input  logic [2:0]         sample_channel,
  input  logic [7:0]         sample_x,
  input  logic [1:0]         sample_component,
  input  logic [15:0]        group,
  input  logic               global_stream,
  input  logic               flush,
  input  logic               end_valid,
  input  logic [7:0]         end_reason,
  output logic               end_done,
  output logic               room,
  output logic               drained,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [127:0]       out_data,
  output logic [15:0]        out_keep,
  output logic               out_last,
  output logic [39:0]        out_user,

  output logic               pal_wr_valid,
  output logic [7:0]         pal_wr_index,
  output logic [1:0]         pal_wr_comp,
  output logic [15:0]        pal_wr_value,
  input  logic               pal_wr_ready
);

  import edec_pkg::*;

  // gather
  logic [16:0] slot [8];
  logic [3:0]  count;
  logic [12:0] tags;
  logic        close_pending;
  logic        take;
  logic        move;
  logic        push_full;
  logic        push_close;
  logic        push_end;
  logic        push;

  assign move = ~out_valid | out_ready;
  assign take = sample_valid & ~sample_entry[27];
  assign push_full = take & (count == 4'd8);
  assign push_close = (close_pending | (flush & (count != 4'd0))) & move;
  assign push_end = end_valid & ~close_pending & (count == 4'd0) & move;
  assign push = push_full | push_close | push_end;
  assign end_done = push_end;
  assign room = ~(out_valid & (count == 4'd8)) & ~close_pending & ~pal_wr_valid;
  assign drained = (count == 4'd0) & ~close_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      close_pending <= 1'b0;
    end else if (take) begin
      count <= push_full ? 4'd1 : count + 4'd1;
      close_pending <= sample_last;
    end else if (push_close) begin
      count <= '0;
      close_pending <= 1'b0;
    end
    if (take) begin
      slot[push_full ? 3'd0 : count[2:0]] <= sample;
      tags <= {sample_entry[26:18], 1'b0, sample_channel};
    end
  end

  // beat from the gather flops
  logic [184:0] beat;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic [7:0]   beat_high;
  logic [39:0]  beat_user;
  logic [39:0]  end_user;

  always_comb begin
    beat_data = '0;
    beat_keep = '0;
    beat_high = '0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < count) begin
        beat_data[16*k +: 16] = slot[k][15:0];
        beat_high[k] = slot[k][16];
        beat_keep[2*k +: 2] = 2'b11;
      end
    end

    beat_user = '0;
    beat_user[15:0] = group;
    beat_user[19:16] = tags[3:0];
    beat_user[USER_META_BIT] = tags[4];
    beat_user[USER_GLOBAL_BIT] = global_stream;
    beat_user[23:22] = tags[6:5];
    beat_user[29:24] = tags[12:7];
    beat_user[39:32] = beat_high;

    end_user = '0;
    end_user[15:0] = group;
    end_user[USER_GLOBAL_BIT] = global_stream;
    end_user[USER_ERROR_BIT] = end_reason != REASON_NONE;
    end_user[USER_END_BIT] = 1'b1;

    if (push_end) begin
      beat = {1'b1, 16'h0001, end_user, 120'd0, end_reason};
    end else begin
      beat = {push_close, beat_keep, beat_user, beat_data};
    end
  end

  // output flops
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= push;
    end
    if (move & push) begin
      {out_last, out_keep, out_user, out_data} <= beat;
    end
  end

  // palette writes
  always_ff @(posedge clk) begin
    if (rst) begin
      pal_wr_valid <= 1'b0;
    end else if (sample_valid & sample_entry[27]) begin
      pal_wr_valid <= 1'b1;
    end else if (pal_wr_ready) begin
      pal_wr_valid <= 1'b0;
    end
    if (sample_valid & sample_entry[27]) begin
      pal_wr_index <= sample_x;
      pal_wr_comp <= sample_component;
      pal_wr_value <= sample[15:0];
    end
  end

endmodule
