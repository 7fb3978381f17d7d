// Lane testbench: one lane fed with a whole pass from the reference model.
// The setup unit is replaced by its results (broadcast writes, then a read of
// the global-section bits before stream 0 through the setup port), and every
// beat, palette write and flag is compared in order.
module tb_lane;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // case files
  string        folder;
  int           stall_percent;
  logic [31:0]  counts [9];
  logic [52:0]  broadcast [8192];
  logic [145:0] beats [65536];
  logic [187:0] expected [65536];
  logic [31:0]  flags [64];
  logic [25:0]  palette [1024];

  // lane ports
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         in_desc;
  logic         in_room4;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic [39:0]  out_user;
  logic         pal_wr_valid;
  logic [7:0]   pal_wr_index;
  logic [1:0]   pal_wr_comp;
  logic [15:0]  pal_wr_value;
  logic         pal_wr_ready;
  logic         bc_tree_we;
  logic [7:0]   bc_tree_addr;
  logic [33:0]  bc_tree_data;
  logic         bc_table_we;
  logic [10:0]  bc_table_addr;
  logic [38:0]  bc_table_data;
  logic         bc_cfg_we;
  logic [5:0]   bc_cfg_addr;
  logic [15:0]  bc_cfg_data;
  logic         pass_start;
  logic         tables_ready;
  logic         global_done;
  logic         global_failed;
  logic [49:0]  global_transforms;
  logic [1:0]   global_transform_count;
  logic         busy;
  logic         flag_valid;
  logic [15:0]  flag_group;
  logic [7:0]   flag_reason;
  logic         flag_global;
  logic         setup_active;
  logic         setup_consume;
  logic [5:0]   setup_consume_bits;
  logic         sec_active;
  logic [3:0]   sec_kind;
  logic [15:0]  sec_group;
  logic [31:0]  br_peek;
  logic         br_avail;
  logic         br_end;
  logic         br_overrun;
  logic         sd_ready;
  logic         sd_done;
  logic [31:0]  sd_value;
  logic         sd_flag;
  logic [7:0]   sd_reason;
  logic [38:0]  setup_table_rdata;
  logic [33:0]  setup_tree_rdata;

  edec_lane dut (
    .clk(clk),
    .rst(rst),
    .scan_enable(1'b0),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_last(in_last),
    .in_desc(in_desc),
    .in_room4(in_room4),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_last(out_last),
    .out_user(out_user),
    .pal_wr_valid(pal_wr_valid),
    .pal_wr_index(pal_wr_index),
    .pal_wr_comp(pal_wr_comp),
    .pal_wr_value(pal_wr_value),
    .pal_wr_ready(pal_wr_ready),
    .bc_tree_we(bc_tree_we),
    .bc_tree_addr(bc_tree_addr),
    .bc_tree_data(bc_tree_data),
    .bc_table_we(bc_table_we),
    .bc_table_addr(bc_table_addr),
    .bc_table_data(bc_table_data),
    .bc_cfg_we(bc_cfg_we),
    .bc_cfg_addr(bc_cfg_addr),
    .bc_cfg_data(bc_cfg_data),
    .pass_start(pass_start),
    .frame_width(counts[6][15:0]),
    .frame_height(counts[6][31:16]),
    .frame_channels(counts[7][2:0]),
    .group_dim_256(counts[7][4]),
    .tables_ready(tables_ready),
    .setup_failed(setup_failed),
    .setup_reason(counts[8][7:0]),
    .pass_failed(global_failed | setup_failed),
    .global_done_in(global_done),
    .global_transforms_in(global_transforms),
    .global_transform_count_in(global_transform_count),
    .global_done(global_done),
    .global_failed(global_failed),
    .global_transforms(global_transforms),
    .global_transform_count(global_transform_count),
    .busy(busy),
    .flag_valid(flag_valid),
    .flag_group(flag_group),
    .flag_reason(flag_reason),
    .flag_global(flag_global),
    .flag_ready(1'b1),
    .setup_active(setup_active),
    .setup_consume(setup_consume),
    .setup_consume_bits(setup_consume_bits),
    .setup_skip(1'b0),
    .setup_start(1'b0),
    .setup_op(2'd0),
    .setup_cluster(5'd0),
    .setup_table_ce(1'b0),
    .setup_table_we(1'b0),
    .setup_table_addr(11'd0),
    .setup_table_wdata(39'd0),
    .setup_table_rdata(setup_table_rdata),
    .setup_tree_ce(1'b0),
    .setup_tree_we(1'b0),
    .setup_tree_addr(8'd0),
    .setup_tree_wdata(34'd0),
    .setup_tree_rdata(setup_tree_rdata),
    .sec_active(sec_active),
    .sec_kind(sec_kind),
    .sec_group(sec_group),
    .br_peek(br_peek),
    .br_avail(br_avail),
    .br_end(br_end),
    .br_overrun(br_overrun),
    .sd_ready(sd_ready),
    .sd_done(sd_done),
    .sd_value(sd_value),
    .sd_flag(sd_flag),
    .sd_reason(sd_reason)
  );

  // codestream driver
  int beat_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 0;
    end else if (in_valid & in_ready) begin
      beat_index <= beat_index + 1;
    end
  end

  assign in_valid = ~rst & (beat_index < counts[1]);
  assign in_desc = beats[beat_index][145];
  assign in_last = beats[beat_index][144];
  assign in_keep = beats[beat_index][143:128];
  assign in_data = beats[beat_index][127:0];

  // stand-in for the setup unit's reads of the global section
  logic setup_failed;
  int   setup_left;
  logic broadcast_done = 1'b0;

  assign setup_consume_bits = setup_left > 32 ? 6'd32 : 6'(setup_left);
  assign setup_consume = setup_active & br_avail & (setup_left > 0);

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_active <= 1'b0;
      tables_ready <= 1'b0;
      setup_left <= 0;
      setup_failed <= 1'b0;
    end else if (counts[8] != 0) begin
      setup_failed <= sec_active & (sec_kind == 4'd0) & broadcast_done;
    end else if (~setup_active & ~tables_ready & sec_active & (sec_kind == 4'd0)) begin
      setup_active <= 1'b1;
      setup_left <= int'(counts[4]);
    end else if (setup_consume) begin
      setup_left <= setup_left - int'(setup_consume_bits);
    end else if (setup_active & (setup_left == 0) & broadcast_done) begin
      setup_active <= 1'b0;
      tables_ready <= 1'b1;
    end
  end

  // checks
  int  out_index;
  int  palette_index;
  int  flag_index;
  int  errors;
  int  samples;
  logic [187:0] got;

  assign got = {3'd0, out_last, out_keep, out_user, out_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_index <= 0;
      palette_index <= 0;
      flag_index <= 0;
      errors <= 0;
      samples <= 0;
    end else begin
      if (out_valid & out_ready) begin
        if (got !== expected[out_index]) begin
          if (errors < 8) begin
            $display("beat %0d: got      %047x", out_index, got);
            $display("beat %0d: expected %047x", out_index, expected[out_index]);
          end
          errors <= errors + 1;
        end
        out_index <= out_index + 1;
        samples <= samples + $countones(out_keep) / 2;
      end
      if (pal_wr_valid & pal_wr_ready) begin
        if ({pal_wr_index, pal_wr_comp, pal_wr_value} !== palette[palette_index]) begin
          $display("palette write %0d: got %0d %0d %0d", palette_index, pal_wr_index, pal_wr_comp, pal_wr_value);
          errors <= errors + 1;
        end
        palette_index <= palette_index + 1;
      end
      if (flag_valid) begin
        if ({flag_global, 7'd0, flag_reason, flag_group} !== flags[flag_index]) begin
          $display("flag %0d: got global %0d reason %0d group %0d", flag_index, flag_global, flag_reason, flag_group);
          errors <= errors + 1;
        end
        flag_index <= flag_index + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_ready <= ($urandom_range(99) >= stall_percent);
    pal_wr_ready <= ($urandom_range(99) >= stall_percent);
  end

  int cycles;
  int errors_after_reset = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/broadcast.hex"}, broadcast);
    $readmemh({folder, "/input.hex"}, beats);
    $readmemh({folder, "/expect.hex"}, expected);
    if (counts[3] != 0) begin
      $readmemh({folder, "/flags.hex"}, flags);
    end
    if (counts[5] != 0) begin
      $readmemh({folder, "/palette.hex"}, palette);
    end
    bc_tree_we = 1'b0;
    bc_table_we = 1'b0;
    bc_cfg_we = 1'b0;
    pass_start = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // no control output may be unknown once reset is over
    if ($isunknown({in_ready, in_room4, out_valid, pal_wr_valid, flag_valid, busy, global_done, global_failed,
                    global_transform_count, sec_active, br_avail, sd_ready, sd_done})) begin
      $display("a control output is unknown after reset");
      errors_after_reset = 1;
    end
    pass_start <= 1'b1;
    @(posedge clk);
    pass_start <= 1'b0;

    // tables as the setup unit broadcasts them
    for (int i = 0; i < counts[0]; i++) begin
      bc_tree_we <= broadcast[i][52:50] == 3'd0;
      bc_table_we <= broadcast[i][52:50] == 3'd1;
      bc_cfg_we <= broadcast[i][52:50] == 3'd2;
      bc_tree_addr <= broadcast[i][46:39];
      bc_table_addr <= broadcast[i][49:39];
      bc_cfg_addr <= broadcast[i][44:39];
      bc_tree_data <= broadcast[i][33:0];
      bc_table_data <= broadcast[i][38:0];
      bc_cfg_data <= broadcast[i][15:0];
      @(posedge clk);
    end
    bc_tree_we <= 1'b0;
    bc_table_we <= 1'b0;
    bc_cfg_we <= 1'b0;
    repeat (2) @(posedge clk);
    broadcast_done = 1'b1;

    cycles = 0;
    while (out_index < counts[2] && cycles < 3000000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (errors_after_reset != 0) begin
      errors++;
    end
    if (out_index != counts[2] || flag_index != counts[3] || palette_index != counts[5]) begin
      $display("counts: beats %0d of %0d, flags %0d of %0d, palette writes %0d of %0d", out_index, counts[2],
               flag_index, counts[3], palette_index, counts[5]);
      errors++;
    end
    $display("RESULT beats %0d samples %0d cycles %0d", out_index, samples, cycles);
    if (errors != 0) begin
      $error("FAIL with %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
