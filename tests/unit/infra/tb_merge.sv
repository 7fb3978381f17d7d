// Unit testbench of the merge unit and palette expansion
`timescale 1ns / 1ps

module tb_merge;
  import edec_pkg::*;

  localparam int unsigned LANES = 4;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [39:0]  user;
  } beat_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [LANES-1:0]        lane_valid = '0;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0][127:0] lane_data = '0;
  logic [LANES-1:0][15:0]  lane_keep = '0;
  logic [LANES-1:0]        lane_last = '0;
  logic [LANES-1:0][39:0]  lane_user = '0;

  logic        pal_wr_valid = 1'b0;
  logic [7:0]  pal_wr_index = '0;
  logic [1:0]  pal_wr_comp = '0;
  logic [15:0] pal_wr_value = '0;
  logic        pal_wr_ready;
  logic        pass_start = 1'b0;

  logic [127:0] smp_tdata;
  logic [15:0]  smp_tkeep;
  logic         smp_tlast;
  logic [39:0]  smp_tuser;
  logic         smp_tvalid;
  logic         smp_tready = 1'b0;
  logic         stream_end;
  logic [31:0]  sample_count;
  logic         busy;

  logic [15:0] palette [256][4];
  beat_t expected [LANES][$];
  int errors = 0;
  int beats_out = 0;
  int ends_seen = 0;
  int samples_expected = 0;
  int ready_percent = 70;
  int lanes_done = 0;
  bit inject_fault;

  always #0.588 clk = ~clk;

  edec_merge #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_enable(1'b0),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_data(lane_data),
    .lane_keep(lane_keep),
    .lane_last(lane_last),
    .lane_user(lane_user),
    .pal_wr_valid(pal_wr_valid),
    .pal_wr_index(pal_wr_index),
    .pal_wr_comp(pal_wr_comp),
    .pal_wr_value(pal_wr_value),
    .pal_wr_ready(pal_wr_ready),
    .pass_start(pass_start),
    .smp_tdata(smp_tdata),
    .smp_tkeep(smp_tkeep),
    .smp_tlast(smp_tlast),
    .smp_tuser(smp_tuser),
    .smp_tvalid(smp_tvalid),
    .smp_tready(smp_tready),
    .stream_end(stream_end),
    .sample_count(sample_count),
    .busy(busy)
  );

  // sink with random back-pressure; the output must hold while it is refused
  beat_t held;
  bit    holding = 1'b0;

  always @(posedge clk) begin
    if (rst && smp_tvalid) begin
      $error("smp_tvalid in reset");
      errors++;
    end
    if (holding && smp_tvalid && (smp_tdata !== held.data || smp_tuser !== held.user)) begin
      $error("output changed while refused");
      errors++;
    end
    holding <= smp_tvalid && !smp_tready;
    held <= '{data: smp_tdata, keep: smp_tkeep, last: smp_tlast, user: smp_tuser};
    if (stream_end) begin
      ends_seen++;
    end
    if (smp_tvalid && smp_tready) begin
      int lane;
      beat_t want;
      beats_out++;
      lane = int'(smp_tuser[15:0]);
      if (expected[lane].size() == 0) begin
        $error("unexpected beat for stream %0d", lane);
        errors++;
      end else begin
        want = expected[lane].pop_front();
        if (inject_fault && beats_out == 100) begin
          want.data = ~want.data;
        end
        if (smp_tdata !== want.data || smp_tkeep !== want.keep || smp_tlast !== want.last
            || smp_tuser !== want.user) begin
          $error("stream %0d: got %h/%h/%b/%h, expected %h/%h/%b/%h", lane, smp_tdata, smp_tkeep,
                 smp_tlast, smp_tuser, want.data, want.keep, want.last, want.user);
          errors++;
        end
      end
    end
    smp_tready <= $urandom_range(99) < ready_percent;
  end

  task automatic write_palette(input int index, input int comp, input logic [15:0] value);
    @(posedge clk);
    #0.1;
    pal_wr_valid = 1'b1;
    pal_wr_index = 8'(index);
    pal_wr_comp = 2'(comp);
    pal_wr_value = value;
    do begin
      @(posedge clk);
    end while (!pal_wr_ready);
    #0.1;
    pal_wr_valid = 1'b0;
    palette[index][comp] = value;
  endtask

  task automatic lane_send(input int lane, input beat_t beat);
    @(posedge clk);
    #0.1;
    lane_valid[lane] = 1'b1;
    lane_data[lane] = beat.data;
    lane_keep[lane] = beat.keep;
    lane_last[lane] = beat.last;
    lane_user[lane] = beat.user;
    do begin
      @(posedge clk);
    end while (!lane_ready[lane]);
    #0.1;
    lane_valid[lane] = 1'b0;
  endtask

  // Builds a stream for one lane: plain channels, a kind 3 channel and the stream-end beat.
  task automatic lane_stream(input int lane, input int channels);
    for (int c = 0; c < channels; c++) begin
      int beats;
      bit palette_channel;
      int colours;
      palette_channel = (c == 1);
      colours = $urandom_range(4, 1);
      beats = $urandom_range(6, 1);
      for (int b = 0; b < beats; b++) begin
        beat_t beat;
        int valid;
        valid = (b == beats - 1) ? $urandom_range(8, 1) : 8;
        beat.data = {$urandom, $urandom, $urandom, $urandom};
        beat.keep = 16'((32'd1 << (2 * valid)) - 1);
        beat.last = b == beats - 1;
        beat.user = {8'($urandom), 2'b00, 6'(palette_channel ? colours : 0),
                     palette_channel ? KIND_PALETTE_COLOUR : KIND_PLAIN, 2'b00, 4'(c), 16'(lane)};
        if (palette_channel) begin
          for (int p = 0; p < valid; p += 2) begin
            beat_t out;
            bit odd;
            odd = p + 1 < valid;
            out.data = '0;
            out.keep = '0;
            for (int k = 0; k < colours; k++) begin
              out.data[16 * k +: 16] = palette[beat.data[16 * p +: 8]][k];
              out.keep[2 * k +: 2] = 2'b11;
              if (odd) begin
                out.data[64 + 16 * k +: 16] = palette[beat.data[16 * (p + 1) +: 8]][k];
                out.keep[8 + 2 * k +: 2] = 2'b11;
              end
            end
            out.last = beat.last && p + 2 >= valid;
            out.user = {10'd0, beat.user[29:0]};
            expected[lane].push_back(out);
            samples_expected += colours * (odd ? 2 : 1);
          end
        end else begin
          expected[lane].push_back(beat);
          samples_expected += valid;
        end
        lane_send(lane, beat);
        repeat ($urandom_range(4)) @(posedge clk);
      end
    end
    begin
      beat_t stop;
      stop.data = 128'd0;
      stop.keep = 16'h0001;
      stop.last = 1'b1;
      stop.user = {8'd0, 1'b1, 1'b0, 14'd0, 16'(lane)};
      expected[lane].push_back(stop);
      lane_send(lane, stop);
    end
  endtask

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    pass_start <= 1'b1;
    @(posedge clk);
    pass_start <= 1'b0;

    // global palette from lane 0, component by component as the meta-channel is decoded
    for (int comp = 0; comp < 4; comp++) begin
      for (int index = 0; index < 256; index++) begin
        write_palette(index, comp, 16'($urandom));
      end
    end

    // four lanes at once, each with a kind 3 channel
    for (int round = 0; round < 3; round++) begin
      fork
        lane_stream(0, 4);
        lane_stream(1, 3);
        lane_stream(2, 5);
        lane_stream(3, 2);
      join
    end

    // a slow sink
    ready_percent = 15;
    fork
      lane_stream(1, 3);
      lane_stream(3, 3);
    join

    ready_percent = 100;
    repeat (200) @(posedge clk);
    for (int i = 0; i < LANES; i++) begin
      if (expected[i].size() != 0) begin
        $error("stream %0d still expects %0d beats", i, expected[i].size());
        errors++;
      end
    end
    if (ends_seen != 14) begin
      $error("stream_end pulsed %0d times, expected 14", ends_seen);
      errors++;
    end
    if (sample_count != 32'(samples_expected)) begin
      $error("sample count %0d, expected %0d", sample_count, samples_expected);
      errors++;
    end

    // reset in mid-traffic: the port drops valid at once
    fork
      lane_stream(2, 3);
      begin
        repeat (20) @(posedge clk);
        ready_percent = 0;
        repeat (5) @(posedge clk);
        rst <= 1'b1;
        #0.1;
        if (smp_tvalid) begin
          $error("smp_tvalid stays high in reset");
          errors++;
        end
        repeat (5) @(posedge clk);
        expected[2].delete();
        rst <= 1'b0;
        lane_valid = '0;
      end
    join_any
    disable fork;
    lane_valid = '0;
    repeat (10) @(posedge clk);

    if (errors == 0) begin
      $display("tb_merge PASS (%0d beats, %0d samples)", beats_out, samples_expected);
    end else begin
      $error("tb_merge FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
