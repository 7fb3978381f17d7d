// JPEG XL modular entropy decoder, top level
//
// The ingest routes codestream sections to the lanes' input FIFOs, the setup unit decodes the
// global tree and entropy code through lane 0 and broadcasts them to every lane, the lanes
// decode one stream each, and the merge unit interleaves their beats on the sample port. The
// register file runs on the reference clock beside the PLL and reaches the core through
// synchronized toggles.
`ifndef EDEC_LANES
`define EDEC_LANES 3
`endif
module edec
  import edec_pkg::*;
#(
  parameter int unsigned LANES = `EDEC_LANES
) (
  // codestream
  input  logic [127:0] cs_tdata,
  input  logic [15:0]  cs_tkeep,
  input  logic         cs_tlast,
  input  logic [1:0]   cs_tdest,
  input  logic         cs_tuser,
  input  logic         cs_tvalid,
  output logic         cs_tready,
  output logic [3:0]   cs_req,

  // samples
  output logic [127:0] smp_tdata,
  output logic [15:0]  smp_tkeep,
  output logic         smp_tlast,
  output logic [39:0]  smp_tuser,
  output logic         smp_tvalid,
  input  logic         smp_tready,

  // registers
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  output logic         reg_irq,

  // clocks, reset and test
  input  logic         ref_clk,
  output logic         clk_core_out,
  input  logic         rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int unsigned RESET_CENTER = 0;
  localparam int unsigned RESET_NORTH = 1;
  localparam int unsigned RESET_EAST = 2;
  localparam int unsigned RESET_LANE = 3;
  localparam int unsigned RESET_COPIES = RESET_LANE + LANES;

  // clocks and resets
  logic                    clk_core;
  logic                    clk_reg;
  logic                    rst_reg;
  logic [RESET_COPIES-1:0] rst_core;
  logic                    rst_core_power;
  logic                    rst_center;
  logic                    lock_status;
  logic                    lock_lost_status;
  logic                    core_in_reset_status;
  logic                    core_reset_request;
  logic                    pll_enable;
  logic [5:0]              pll_div_r;
  logic [11:0]             pll_div_f;
  logic [2:0]              pll_div_q;
  logic                    lock_lost_clear;
  logic                    clk_setup;
  logic                    clk_merge;
  logic                    setup_clock_enable;
  logic                    merge_clock_enable;

  // pass control
  logic                    pass_start;
  logic [15:0]             image_width;
  logic [15:0]             image_height;
  logic [2:0]              channels;
  logic                    group_dim;
  logic                    stream_end;
  logic [31:0]             sample_count;

  // ingest to lanes
  logic [LANES-1:0]        in_valid;
  logic [LANES-1:0]        in_ready;
  logic [127:0]            in_data;
  logic [15:0]             in_keep;
  logic                    in_last;
  logic                    in_desc;
  logic [LANES-1:0]        in_room4;

  // Lanes 1 and up leave their palette, global and setup-side outputs open.
  // verilator lint_off UNUSEDSIGNAL

  // lanes to merge
  logic [LANES-1:0]        out_valid;
  logic [LANES-1:0]        out_ready;
  logic [LANES-1:0][127:0] out_data;
  logic [LANES-1:0][15:0]  out_keep;
  logic [LANES-1:0]        out_last;
  logic [LANES-1:0][39:0]  out_user;
  logic [LANES-1:0]        pal_wr_valid;
  logic [LANES-1:0][7:0]   pal_wr_index;
  logic [LANES-1:0][1:0]   pal_wr_comp;
  logic [LANES-1:0][15:0]  pal_wr_value;
  logic                    pal_wr_ready;
  logic                    merge_busy;

  // lanes to registers
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        flag_valid;
  logic [LANES-1:0][15:0]  flag_group;
  logic [LANES-1:0][7:0]   flag_reason;
  logic [LANES-1:0]        flag_global;
  logic [LANES-1:0]        flag_ready;

  // lane 0 to the other lanes
  logic [LANES-1:0]        global_done;
  logic [LANES-1:0]        global_failed;
  logic [LANES-1:0][49:0]  global_transforms;
  logic [LANES-1:0][1:0]   global_transform_count;

  // setup unit
  logic                    setup_active;
  logic                    tables_ready;
  logic                    setup_failed;
  logic [7:0]              setup_reason;
  logic                    setup_consume;
  logic [5:0]              setup_consume_bits;
  logic                    setup_start;
  logic [1:0]              setup_op;
  logic [4:0]              setup_cluster;
  logic                    setup_table_ce;
  logic                    setup_table_we;
  logic [10:0]             setup_table_addr;
  logic [38:0]             setup_table_wdata;
  logic                    setup_tree_ce;
  logic [7:0]              setup_tree_addr;
  logic                    bc_tree_we;
  logic [7:0]              bc_tree_addr;
  logic [33:0]             bc_tree_data;
  logic                    bc_table_we;
  logic [10:0]             bc_table_addr;
  logic [38:0]             bc_table_data;
  logic                    bc_cfg_we;
  logic [5:0]              bc_cfg_addr;
  logic [15:0]             bc_cfg_data;

  // lane 0 to the setup unit
  logic [LANES-1:0][38:0]  setup_table_rdata;
  logic [LANES-1:0][33:0]  setup_tree_rdata;
  logic [LANES-1:0]        sec_active;
  logic [LANES-1:0][3:0]   sec_kind;
  logic [LANES-1:0][15:0]  sec_group;
  logic [LANES-1:0][31:0]  br_peek;
  logic [LANES-1:0]        br_avail;
  logic [LANES-1:0]        br_end;
  logic [LANES-1:0]        br_overrun;
  logic [LANES-1:0]        sd_ready;
  logic [LANES-1:0]        sd_done;
  logic [LANES-1:0][31:0]  sd_value;
  logic [LANES-1:0]        sd_flag;
  logic [LANES-1:0][7:0]   sd_reason;
  // verilator lint_on UNUSEDSIGNAL

  // clocking
  edec_clocking #(
    .COPIES(RESET_COPIES)
  ) u_clocking (
    .ref_clk(ref_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .core_reset_request(core_reset_request),
    .pll_enable(pll_enable),
    .pll_div_r(pll_div_r),
    .pll_div_f(pll_div_f),
    .pll_div_q(pll_div_q),
    .lock_lost_clear(lock_lost_clear),
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_reg(rst_reg),
    .rst_core(rst_core),
    .rst_core_power(rst_core_power),
    .lock_status(lock_status),
    .lock_lost_status(lock_lost_status),
    .core_in_reset_status(core_in_reset_status)
  );

  assign clk_core_out = clk_core;
  assign rst_center = rst_core[RESET_CENTER];

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // registers
  edec_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk_reg(clk_reg),
    .rst_reg(rst_reg),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_irq(reg_irq),
    .lock_status(lock_status),
    .lock_lost_status(lock_lost_status),
    .core_in_reset_status(core_in_reset_status),
    .core_reset_request(core_reset_request),
    .pll_enable(pll_enable),
    .pll_div_r(pll_div_r),
    .pll_div_f(pll_div_f),
    .pll_div_q(pll_div_q),
    .lock_lost_clear(lock_lost_clear),
    .clk_core(clk_core),
    .rst_core(rst_center),
    .rst_core_power(rst_core_power),
    .pass_start(pass_start),
    .image_width(image_width),
    .image_height(image_height),
    .channels(channels),
    .group_dim(group_dim),
    .stream_end(stream_end),
    .sample_count(sample_count),
    .lane_busy(lane_busy),
    .setup_busy(setup_active),
    .pass_failed(global_failed[0]),
    .flag_valid(flag_valid),
    .flag_group(flag_group),
    .flag_reason(flag_reason),
    .flag_global(flag_global),
    .flag_ready(flag_ready)
  );

  // codestream ingest
  edec_ingest #(
    .LANES(LANES)
  ) u_ingest (
    .clk(clk_core),
    .rst(rst_core[RESET_NORTH]),
    .cs_tdata(cs_tdata),
    .cs_tkeep(cs_tkeep),
    .cs_tlast(cs_tlast),
    .cs_tdest(cs_tdest),
    .cs_tuser(cs_tuser),
    .cs_tvalid(cs_tvalid),
    .cs_tready(cs_tready),
    .cs_req(cs_req),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_last(in_last),
    .in_desc(in_desc),
    .in_room4(in_room4)
  );

  // setup unit, clocked in reset, while a pass starts, while it works and while its last writes leave
  assign setup_clock_enable = pass_start | setup_active | bc_tree_we | bc_table_we | bc_cfg_we;

  edec_clock_gate u_setup_clock_gate (
    .clk(clk_core),
    .enable(setup_clock_enable),
    .reset(rst_center),
    .scan_enable(scan_en),
    .gated_clk(clk_setup)
  );

  edec_setup u_setup (
    .clk(clk_setup),
    .rst(rst_center),
    .pass_start(pass_start),
    .setup_active(setup_active),
    .tables_ready(tables_ready),
    .setup_failed(setup_failed),
    .setup_reason(setup_reason),
    .sec_active(sec_active[0]),
    .sec_kind(sec_kind[0]),
    .br_peek(br_peek[0]),
    .br_avail(br_avail[0]),
    .br_overrun(br_overrun[0]),
    .setup_consume(setup_consume),
    .setup_consume_bits(setup_consume_bits),
    .sd_ready(sd_ready[0]),
    .sd_done(sd_done[0]),
    .sd_value(sd_value[0]),
    .sd_flag(sd_flag[0]),
    .sd_reason(sd_reason[0]),
    .setup_start(setup_start),
    .setup_op(setup_op),
    .setup_cluster(setup_cluster),
    .setup_table_ce(setup_table_ce),
    .setup_table_we(setup_table_we),
    .setup_table_addr(setup_table_addr),
    .setup_table_wdata(setup_table_wdata),
    .setup_table_rdata(setup_table_rdata[0]),
    .setup_tree_ce(setup_tree_ce),
    .setup_tree_addr(setup_tree_addr),
    .setup_tree_rdata(setup_tree_rdata[0]),
    .bc_tree_we(bc_tree_we),
    .bc_tree_addr(bc_tree_addr),
    .bc_tree_data(bc_tree_data),
    .bc_table_we(bc_table_we),
    .bc_table_addr(bc_table_addr),
    .bc_table_data(bc_table_data),
    .bc_cfg_we(bc_cfg_we),
    .bc_cfg_addr(bc_cfg_addr),
    .bc_cfg_data(bc_cfg_data)
  );

  // lanes, each with its own clock gate; lane 0 alone serves the setup unit
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam bit SETUP_LANE = i == 0;

    edec_lane u_lane (
      .clk(clk_core),
      .rst(rst_core[RESET_LANE + i]),
      .scan_enable(scan_en),
      .in_valid(in_valid[i]),
      .in_ready(in_ready[i]),
      .in_data(in_data),
      .in_keep(in_keep),
      .in_last(in_last),
      .in_desc(in_desc),
      .in_room4(in_room4[i]),
      .out_valid(out_valid[i]),
      .out_ready(out_ready[i]),
      .out_data(out_data[i]),
      .out_keep(out_keep[i]),
      .out_last(out_last[i]),
      .out_user(out_user[i]),
      .pal_wr_valid(pal_wr_valid[i]),
      .pal_wr_index(pal_wr_index[i]),
      .pal_wr_comp(pal_wr_comp[i]),
      .pal_wr_value(pal_wr_value[i]),
      .pal_wr_ready(SETUP_LANE ? pal_wr_ready : 1'b1),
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
      .frame_width(image_width),
      .frame_height(image_height),
      .frame_channels(channels),
      .group_dim_256(group_dim),
      .tables_ready(tables_ready),
      .setup_failed(setup_failed),
      .setup_reason(setup_reason),
      .pass_failed(global_failed[0]),
      .global_done_in(global_done[0]),
      .global_transforms_in(global_transforms[0]),
      .global_transform_count_in(global_transform_count[0]),
      .global_done(global_done[i]),
      .global_failed(global_failed[i]),
      .global_transforms(global_transforms[i]),
      .global_transform_count(global_transform_count[i]),
      .busy(lane_busy[i]),
      .flag_valid(flag_valid[i]),
      .flag_group(flag_group[i]),
      .flag_reason(flag_reason[i]),
      .flag_global(flag_global[i]),
      .flag_ready(flag_ready[i]),
      .setup_active(SETUP_LANE & setup_active),
      .setup_consume(SETUP_LANE & setup_consume),
      .setup_consume_bits(SETUP_LANE ? setup_consume_bits : 6'd0),
      .setup_skip(1'b0),
      .setup_start(SETUP_LANE & setup_start),
      .setup_op(SETUP_LANE ? setup_op : 2'd0),
      .setup_cluster(SETUP_LANE ? setup_cluster : 5'd0),
      .setup_table_ce(SETUP_LANE & setup_table_ce),
      .setup_table_we(SETUP_LANE & setup_table_we),
      .setup_table_addr(SETUP_LANE ? setup_table_addr : 11'd0),
      .setup_table_wdata(SETUP_LANE ? setup_table_wdata : 39'd0),
      .setup_table_rdata(setup_table_rdata[i]),
      .setup_tree_ce(SETUP_LANE & setup_tree_ce),
      .setup_tree_we(1'b0),
      .setup_tree_addr(SETUP_LANE ? setup_tree_addr : 8'd0),
      .setup_tree_wdata(34'd0),
      .setup_tree_rdata(setup_tree_rdata[i]),
      .sec_active(sec_active[i]),
      .sec_kind(sec_kind[i]),
      .sec_group(sec_group[i]),
      .br_peek(br_peek[i]),
      .br_avail(br_avail[i]),
      .br_end(br_end[i]),
      .br_overrun(br_overrun[i]),
      .sd_ready(sd_ready[i]),
      .sd_done(sd_done[i]),
      .sd_value(sd_value[i]),
      .sd_flag(sd_flag[i]),
      .sd_reason(sd_reason[i])
    );
  end

  // merge unit, clocked in reset and while it holds or is offered a beat
  assign merge_clock_enable = pass_start | merge_busy;

  edec_clock_gate u_merge_clock_gate (
    .clk(clk_core),
    .enable(merge_clock_enable),
    .reset(rst_core[RESET_EAST]),
    .scan_enable(scan_en),
    .gated_clk(clk_merge)
  );

  edec_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk(clk_merge),
    .rst(rst_core[RESET_EAST]),
    .scan_enable(scan_en),
    .lane_valid(out_valid),
    .lane_ready(out_ready),
    .lane_data(out_data),
    .lane_keep(out_keep),
    .lane_last(out_last),
    .lane_user(out_user),
    .pal_wr_valid(pal_wr_valid[0]),
    .pal_wr_index(pal_wr_index[0]),
    .pal_wr_comp(pal_wr_comp[0]),
    .pal_wr_value(pal_wr_value[0]),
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
    .busy(merge_busy)
  );

endmodule
