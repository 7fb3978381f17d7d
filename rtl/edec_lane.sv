// Decoding lane
//
// A lane decodes one section at a time from its input FIFO: the global
// section's stream 0 on lane 0 once the setup unit has built the tables, and
// group sections otherwise. It holds the bit reader, the symbol decoder with
// its table and window memories, the tree and row memories, the header parser
// and channel list, the sample loop and the output packer. While the setup
// unit is active, lane 0's bit reader, symbol decoder, table memory and tree
// memory are driven from the setup ports instead, which lanes 1 to 3 tie off.
module edec_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,

  // codestream from the ingest
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  input  logic         in_desc,
  output logic         in_room4,

  // samples to the merge unit
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,
  output logic [39:0]  out_user,
  output logic         pal_wr_valid,
  output logic [7:0]   pal_wr_index,
  output logic [1:0]   pal_wr_comp,
  output logic [15:0]  pal_wr_value,
  input  logic         pal_wr_ready,

  // broadcast from the setup unit, first register stage
  input  logic         bc_tree_we,
  input  logic [7:0]   bc_tree_addr,
  input  logic [33:0]  bc_tree_data,
  input  logic         bc_table_we,
  input  logic [10:0]  bc_table_addr,
  input  logic [38:0]  bc_table_data,
  input  logic         bc_cfg_we,
  input  logic [5:0]   bc_cfg_addr,
  input  logic [15:0]  bc_cfg_data,

  // pass control
  input  logic         pass_start,
  input  logic [15:0]  frame_width,
  input  logic [15:0]  frame_height,
  input  logic [2:0]   frame_channels,
  input  logic         group_dim_256,
  input  logic         tables_ready,
  input  logic         setup_failed,
  input  logic [7:0]   setup_reason,
  input  logic         pass_failed,
  input  logic         global_done_in,
  input  logic [49:0]  global_transforms_in,
  input  logic [1:0]   global_transform_count_in,
  output logic         global_done,
  output logic         global_failed,
  output logic [49:0]  global_transforms,
  output logic [1:0]   global_transform_count,
  output logic         busy,

  // flag report
  output logic         flag_valid,
  output logic [15:0]  flag_group,
  output logic [7:0]   flag_reason,
  output logic         flag_global,
  input  logic         flag_ready,

  // setup unit's access to lane 0
  input  logic         setup_active,
  input  logic         setup_consume,
  input  logic [5:0]   setup_consume_bits,
  input  logic         setup_skip,
  input  logic         setup_start,
  input  logic [1:0]   setup_op,
  input  logic [4:0]   setup_cluster,
  input  logic         setup_table_ce,
  input  logic         setup_table_we,
  input  logic [10:0]  setup_table_addr,
  input  logic [38:0]  setup_table_wdata,
  output logic [38:0]  setup_table_rdata,
  input  logic         setup_tree_ce,
  input  logic         setup_tree_we,
  input  logic [7:0]   setup_tree_addr,
  input  logic [33:0]  setup_tree_wdata,
  output logic [33:0]  setup_tree_rdata,
  output logic         sec_active,
  output logic [3:0]   sec_kind,
  output logic [15:0]  sec_group,
  output logic [31:0]  br_peek,
  output logic         br_avail,
  output logic         br_end,
  output logic         br_overrun,
  output logic         sd_ready,
  output logic         sd_done,
  output logic [31:0]  sd_value,
  output logic         sd_flag,
  output logic [7:0]   sd_reason
);

  logic       lane_clk;
  logic       lane_skip;

  // clock gate
  logic       clock_enable;
  logic [4:0] linger;
  logic       broadcast_in;
  logic       broadcast_held;
  logic       drained;

  assign broadcast_in = bc_tree_we | bc_table_we | bc_cfg_we;
  assign clock_enable = in_valid | broadcast_in | broadcast_held | setup_active | pass_start | busy
                      | sec_active | out_valid | pal_wr_valid | (linger != 5'd0);

  // The bit reader's FIFO can still hold the next section when the lane
  // goes idle, and it needs the clock to drop the rest of a skipped section
  // and take the next descriptor. The clock therefore runs on for 31 cycles
  // after the last beat, skip or busy cycle.
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      linger <= '0;
    end else if (in_valid | lane_skip | busy | sec_active) begin
      linger <= 5'd31;
    end else if (linger != 5'd0) begin
      linger <= linger - 5'd1;
    end
  end

  edec_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .reset(rst),
    .scan_enable(scan_enable),
    .gated_clk(lane_clk)
  );

  // The setup unit may reach the table and tree memories of lane 0 in any cycle from the one
  // after the start of a pass until the cycle after it ends, so the memory gates take this flop.
  logic setup_phase;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      setup_phase <= 1'b0;
    end else begin
      setup_phase <= pass_start | setup_active;
    end
  end

  // broadcast, second register stage
  logic        tree_we_q;
  logic [7:0]  tree_addr_q;
  logic [33:0] tree_data_q;
  logic        table_we_q;
  logic [10:0] table_addr_q;
  logic [38:0] table_data_q;
  logic        cfg_we_q;
  logic [5:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;

  assign broadcast_held = tree_we_q | table_we_q | cfg_we_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      tree_we_q <= 1'b0;
      table_we_q <= 1'b0;
      cfg_we_q <= 1'b0;
    end else begin
      tree_we_q <= bc_tree_we;
      table_we_q <= bc_table_we;
      cfg_we_q <= bc_cfg_we;
    end
    tree_addr_q <= bc_tree_addr;
    tree_data_q <= bc_tree_data;
    table_addr_q <= bc_table_addr;
    table_data_q <= bc_table_data;
    cfg_addr_q <= bc_cfg_addr;
    cfg_data_q <= bc_cfg_data;
  end

  // bit reader
  logic       lane_consume;
  logic [5:0] lane_consume_bits;
  logic       sd_consume;
  logic [5:0] sd_consume_bits;

  edec_bitreader u_bitreader (
    .clk(lane_clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_last(in_last),
    .in_desc(in_desc),
    .in_room4(in_room4),
    .sec_active(sec_active),
    .sec_kind(sec_kind),
    .sec_group(sec_group),
    .br_peek(br_peek),
    .br_avail(br_avail),
    .br_end(br_end),
    .br_overrun(br_overrun),
    .sd_consume(sd_consume),
    .sd_consume_bits(sd_consume_bits),
    .lane_consume(lane_consume),
    .lane_consume_bits(lane_consume_bits),
    .lane_skip(lane_skip),
    .setup_active(setup_active),
    .setup_consume(setup_consume),
    .setup_consume_bits(setup_consume_bits),
    .setup_skip(setup_skip)
  );

  // symbol decoder with the table and window memories
  logic        command;
  logic [1:0]  command_op;
  logic        sym_request;
  logic [4:0]  sym_cluster;
  logic [8:0]  longest_row;
  logic        sym_may_request;

  edec_symdec u_symdec (
    .clk(lane_clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .start_possible(sym_may_request | setup_phase),
    .lane_start(sym_request | command),
    .lane_op(command ? command_op : 2'd0),
    .lane_cluster(sym_cluster),
    .lane_dist_width({7'd0, longest_row}),
    .setup_active(setup_active),
    .setup_start(setup_start),
    .setup_op(setup_op),
    .setup_cluster(setup_cluster),
    .sd_ready(sd_ready),
    .sd_done(sd_done),
    .sd_value(sd_value),
    .sd_flag(sd_flag),
    .sd_reason(sd_reason),
    .br_peek(br_peek),
    .br_avail(br_avail),
    .sd_consume(sd_consume),
    .sd_consume_bits(sd_consume_bits),
    .bc_cfg_we(cfg_we_q),
    .bc_cfg_addr(cfg_addr_q),
    .bc_cfg_data(cfg_data_q),
    .bc_table_we(table_we_q),
    .bc_table_addr(table_addr_q),
    .bc_table_data(table_data_q),
    .setup_table_ce(setup_table_ce),
    .setup_table_we(setup_table_we),
    .setup_table_addr(setup_table_addr),
    .setup_table_wdata(setup_table_wdata),
    .setup_table_rdata(setup_table_rdata)
  );

  // Tree memory. The walker owns the port while it walks, which it knows from
  // its own flops, so the node step sees a single multiplexer. Writes come
  // only before the lane decodes, the setup port's ahead of the broadcast.
  logic        walking;
  logic        node_read;
  logic        node_may_read;
  logic [7:0]  node_addr;
  logic [33:0] node_data;
  logic        tree_ce;
  logic        tree_we;
  logic [7:0]  tree_addr;
  logic [33:0] tree_wdata;
  logic        root_we;
  logic        setup_owns;
  logic        other_ce;
  logic        other_we;
  logic [7:0]  other_addr;

  assign setup_owns = setup_active & setup_tree_ce;
  assign other_ce = setup_owns | tree_we_q;
  assign other_we = setup_owns ? setup_tree_we : tree_we_q;
  assign other_addr = setup_owns ? setup_tree_addr : tree_addr_q;
  assign tree_wdata = setup_owns ? setup_tree_wdata : tree_data_q;
  assign tree_ce = walking ? node_read : other_ce;
  assign tree_we = ~walking & other_we;
  assign tree_addr = walking ? node_addr : other_addr;

  // The root copy follows every write to node 0, from either writer, a cycle
  // after the memory so that the setup port reaches only a flop here.
  logic [33:0] root_data;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      root_we <= 1'b0;
    end else begin
      root_we <= ~walking & other_ce & other_we & (other_addr == 8'd0);
    end
    root_data <= tree_wdata;
  end
  assign setup_tree_rdata = node_data;

  // The setup port gets the tree memory only while nothing else uses it.
  tree_setup_alone: assert property (@(posedge lane_clk) disable iff (rst)
    setup_owns |-> !walking && !tree_we_q);

  edec_sram_256x34 u_tree (
    .clk(lane_clk),
    .reset(rst),
    .scan_enable(scan_enable),
    .clock_enable(node_may_read | tree_we_q | setup_phase),
    .ce(tree_ce),
    .we(tree_we),
    .addr(tree_addr),
    .wdata(tree_wdata),
    .rdata(node_data)
  );

  // header and channel list
  logic        header_start;
  logic        header_done;
  logic        header_fault;
  logic [7:0]  header_reason;
  logic        use_global_tree;
  logic        apply;
  logic [24:0] transform;
  logic        apply_done;
  logic        apply_fault;
  logic [7:0]  apply_reason;
  logic [49:0] stream_transforms;
  logic [1:0]  stream_transform_count;
  logic        list_prepare;
  logic        list_ready;
  logic        no_channels;
  logic        list_finish;
  logic        list_done;
  logic        list_fault;
  logic [7:0]  list_reason;
  logic [167:0] channel_table;
  logic [5:0]  coded;
  logic [16:0] stream_id;
  logic        global_stream;
  logic [15:0] group;

  edec_lane_header u_header (
    .clk(lane_clk),
    .rst(rst),
    .start(header_start),
    .peek(br_peek[17:0]),
    .avail(br_avail),
    .overrun(br_overrun),
    .consume(lane_consume),
    .consume_bits(lane_consume_bits),
    .list_ready(list_ready),
    .apply(apply),
    .transform(transform),
    .apply_done(apply_done),
    .apply_fault(apply_fault),
    .apply_reason(apply_reason),
    .done(header_done),
    .fault(header_fault),
    .fault_reason(header_reason),
    .use_global_tree(use_global_tree),
    .transforms(stream_transforms),
    .transform_count(stream_transform_count)
  );

  // stream 0's transform list, kept for the groups of the pass
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      global_transform_count <= '0;
    end else if (header_done & global_stream) begin
      global_transform_count <= stream_transform_count;
    end
    if (header_done & global_stream) begin
      global_transforms <= stream_transforms;
    end
  end

  // frame geometry, taken with the start of the pass
  logic [15:0] width_q;
  logic [15:0] height_q;
  logic [2:0]  channels_q;
  logic        group_dim_256_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      width_q <= '0;
      height_q <= '0;
      channels_q <= '0;
      group_dim_256_q <= 1'b0;
    end else if (pass_start) begin
      width_q <= frame_width;
      height_q <= frame_height;
      channels_q <= frame_channels;
      group_dim_256_q <= group_dim_256;
    end
  end

  edec_lane_channels u_channels (
    .clk(lane_clk),
    .rst(rst),
    .prepare(list_prepare),
    .global_stream(global_stream),
    .group(group),
    .frame_width(width_q),
    .frame_height(height_q),
    .frame_channels(channels_q),
    .group_dim_256(group_dim_256_q),
    .global_transforms(global_transforms_in),
    .global_transform_count(global_transform_count_in),
    .ready(list_ready),
    .no_channels(no_channels),
    .apply(apply),
    .transform(transform),
    .apply_done(apply_done),
    .apply_fault(apply_fault),
    .apply_reason(apply_reason),
    .finish(list_finish),
    .done(list_done),
    .fault(list_fault),
    .fault_reason(list_reason),
    .channel_table(channel_table),
    .coded(coded),
    .longest_row(longest_row),
    .stream_id(stream_id)
  );

  // sample loop
  logic               begin_stream;
  logic               stop;
  logic               hold;
  logic               room;
  logic               loop_running;
  logic               row_clock_enable;
  logic               row_ce;
  logic               row_we;
  logic [7:0]         row_addr;
  logic [33:0]        row_wdata;
  logic [33:0]        row_rdata;
  logic               sample_valid;
  logic signed [16:0] sample;
  logic [7:0]         sample_x;
  logic [7:0]         sample_y;
  logic               sample_last;
  logic [27:0]        sample_entry;
  logic [2:0]         sample_channel;
  logic               loop_fault;
  logic [7:0]         loop_reason;

  assign hold = ~room;

  edec_lane_loop u_loop (
    .clk(lane_clk),
    .rst(rst),
    .begin_stream(begin_stream),
    .stop(stop),
    .hold(hold),
    .channel_table(channel_table),
    .coded(coded),
    .running(loop_running),
    .stream_id(stream_id),
    .root_we(root_we),
    .root_data(root_data),
    .walking(walking),
    .node_read(node_read),
    .node_may_read(node_may_read),
    .node_addr(node_addr),
    .node_data(node_data),
    .row_clock_enable(row_clock_enable),
    .row_ce(row_ce),
    .row_we(row_we),
    .row_addr(row_addr),
    .row_wdata(row_wdata),
    .row_rdata(row_rdata),
    .sym_request(sym_request),
    .sym_may_request(sym_may_request),
    .sym_cluster(sym_cluster),
    .sym_ready(sd_ready),
    .sym_valid(sd_done),
    .sym_value(sd_value),
    .sample_valid(sample_valid),
    .sample(sample),
    .sample_x(sample_x),
    .sample_y(sample_y),
    .sample_last(sample_last),
    .sample_entry(sample_entry),
    .sample_channel(sample_channel),
    .fault(loop_fault),
    .fault_reason(loop_reason)
  );

  edec_sram_256x34 u_rows (
    .clk(lane_clk),
    .reset(rst),
    .scan_enable(scan_enable),
    .clock_enable(row_clock_enable),
    .ce(row_ce),
    .we(row_we),
    .addr(row_addr),
    .wdata(row_wdata),
    .rdata(row_rdata)
  );

  // output
  logic       flush;
  logic       end_valid;
  logic [7:0] end_reason;
  logic       end_done;

  edec_lane_packer u_packer (
    .clk(lane_clk),
    .rst(rst),
    .sample_valid(sample_valid),
    .sample(sample),
    .sample_last(sample_last),
    .sample_entry(sample_entry[27:18]),
    .sample_channel(sample_channel),
    .sample_x(sample_x),
    .sample_component(sample_y[1:0]),
    .group(group),
    .global_stream(global_stream),
    .flush(flush),
    .end_valid(end_valid),
    .end_reason(end_reason),
    .end_done(end_done),
    .room(room),
    .drained(drained),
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
    .pal_wr_ready(pal_wr_ready)
  );

  // section control
  logic control_busy;

  assign busy = control_busy | ~drained | out_valid | pal_wr_valid;

  edec_lane_control u_control (
    .clk(lane_clk),
    .rst(rst),
    .pass_start(pass_start),
    .tables_ready(tables_ready),
    .setup_failed(setup_failed),
    .setup_reason(setup_reason),
    .global_done_in(global_done_in),
    .pass_failed(pass_failed),
    .global_done(global_done),
    .global_failed(global_failed),
    .sec_active(sec_active),
    .sec_kind(sec_kind),
    .sec_group(sec_group),
    .overrun(br_overrun),
    .skip(lane_skip),
    .header_start(header_start),
    .header_done(header_done),
    .header_fault(header_fault),
    .header_reason(header_reason),
    .use_global_tree(use_global_tree),
    .list_prepare(list_prepare),
    .list_ready(list_ready),
    .no_channels(no_channels),
    .list_finish(list_finish),
    .list_done(list_done),
    .list_fault(list_fault),
    .list_reason(list_reason),
    .any_coded(coded != 6'd0),
    .global_stream(global_stream),
    .group(group),
    .command(command),
    .command_op(command_op),
    .sd_ready(sd_ready),
    .sd_done(sd_done),
    .sd_flag(sd_flag),
    .sd_reason(sd_reason),
    .begin_stream(begin_stream),
    .stop(stop),
    .loop_running(loop_running),
    .loop_fault(loop_fault),
    .loop_reason(loop_reason),
    .loop_token(sd_done),
    .flush(flush),
    .drained(drained),
    .end_valid(end_valid),
    .end_reason(end_reason),
    .end_done(end_done),
    .flag_valid(flag_valid),
    .flag_group(flag_group),
    .flag_reason(flag_reason),
    .flag_global(flag_global),
    .flag_ready(flag_ready),
    .busy(control_busy)
  );

endmodule
