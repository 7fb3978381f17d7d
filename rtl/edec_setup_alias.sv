// Alias table build for one ANS cluster, from frequencies already in lane 0's table memory.
// The standard's construction pops its overfull stack strictly from the top and pushes back at
// most the bucket it just popped, so we replace both stacks by two downward scans of the table
// and one pending register. Each bucket is written once, in its final form, on the broadcast
// bus, and the frequency field that the scans read is the same in the scratch and final forms.
module edec_setup_alias #(
  parameter int unsigned LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [10:0] base,
  input  logic [3:0]  log_alpha,
  input  logic [8:0]  length,
  input  logic        single,
  input  logic [7:0]  single_symbol,
  output logic        busy,
  output logic        error,

  output logic        read_enable,
  output logic [10:0] read_address,
  input  logic [12:0] read_frequency,

  output logic        write_enable,
  output logic [10:0] write_address,
  output logic [38:0] write_data
);

  logic        running;
  logic        single_mode;
  logic [8:0]  fill_index;
  logic [10:0] base_q;
  logic [3:0]  log_q;
  logic [12:0] bucket;
  logic [8:0]  table_top;
  logic        scan_start;
  logic        scan_live;

  logic        under_request;
  logic [7:0]  under_index;
  logic        under_grant;
  logic        under_valid;
  logic [7:0]  under_head_index;
  logic [12:0] under_head_frequency;
  logic        under_pop;
  logic        under_finished;

  logic        over_request;
  logic [7:0]  over_index;
  logic        over_grant;
  logic        over_valid;
  logic [7:0]  over_head_index;
  logic [12:0] over_head_frequency;
  logic        over_pop;
  logic        over_finished;

  logic        current_valid;
  logic [7:0]  current_index;
  logic [12:0] current_frequency;
  logic [12:0] current_cutoff;
  logic        pending_valid;
  logic [7:0]  pending_index;
  logic [12:0] pending_frequency;
  logic [12:0] pending_cutoff;
  logic        extra_valid;
  logic [7:0]  extra_index;
  logic [12:0] extra_frequency;

  logic        take_pending;
  logic        u_valid;
  logic [7:0]  u_index;
  logic [12:0] u_frequency;
  logic        u_full;
  logic [12:0] deficit;
  logic [12:0] remaining;
  logic        pair;
  logic        write_full;
  logic        write_pair;
  logic        load_current;
  logic        write_single;
  logic        general_done;

  assign bucket = 13'd4096 >> log_q;
  assign table_top = (9'd1 << log_q) - 9'd1;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      single_mode <= 1'b0;
      base_q <= '0;
      log_q <= 4'd5;
    end else if (start) begin
      running <= 1'b1;
      single_mode <= single;
      base_q <= base;
      log_q <= log_alpha;
    end else if (write_single && (fill_index == table_top)) begin
      running <= 1'b0;
    end else if (running && !single_mode && scan_live && (general_done || error)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_start <= 1'b0;
      scan_live <= 1'b0;
    end else begin
      scan_start <= start && !single;
      if (start) begin
        scan_live <= 1'b0;
      end else if (scan_start) begin
        scan_live <= 1'b1;
      end
    end
  end

  assign busy = running;

  // one-symbol fill
  assign write_single = running && single_mode;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fill_index <= '0;
    end else if (write_single) begin
      fill_index <= fill_index + 9'd1;
    end
  end

  // scans
  edec_setup_scan #(
    .LATENCY(LATENCY)
  ) u_under (
    .clk(clk),
    .rst(rst),
    .start(scan_start),
    .overfull_class(1'b0),
    .top_index(table_top),
    .length(length),
    .bucket(bucket),
    .read_request(under_request),
    .read_index(under_index),
    .read_grant(under_grant),
    .read_frequency(read_frequency),
    .head_valid(under_valid),
    .head_index(under_head_index),
    .head_frequency(under_head_frequency),
    .pop(under_pop),
    .finished(under_finished)
  );

  edec_setup_scan #(
    .LATENCY(LATENCY)
  ) u_over (
    .clk(clk),
    .rst(rst),
    .start(scan_start),
    .overfull_class(1'b1),
    .top_index(length - 9'd1),
    .length(length),
    .bucket(bucket),
    .read_request(over_request),
    .read_index(over_index),
    .read_grant(over_grant),
    .read_frequency(read_frequency),
    .head_valid(over_valid),
    .head_index(over_head_index),
    .head_frequency(over_head_frequency),
    .pop(over_pop),
    .finished(over_finished)
  );

  // next underfull bucket
  assign take_pending = pending_valid;
  assign u_valid = pending_valid || under_valid;
  assign u_index = take_pending ? pending_index : under_head_index;
  assign u_frequency = take_pending ? pending_frequency : under_head_frequency;
  assign u_full = !take_pending && (under_head_frequency == bucket);

  // pairing with the overfull bucket on top
  assign deficit = bucket - (take_pending ? pending_cutoff : under_head_frequency);
  assign remaining = current_cutoff - deficit;

  assign write_full = running && !single_mode && !extra_valid && u_valid && u_full;
  assign pair = running && !single_mode && !extra_valid && u_valid && !u_full && current_valid;
  assign write_pair = pair;
  assign load_current = running && !single_mode && !current_valid && over_valid;
  assign over_pop = load_current;
  assign under_pop = (write_full || pair) && !take_pending;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      current_valid <= 1'b0;
      pending_valid <= 1'b0;
      extra_valid <= 1'b0;
    end else begin
      if (load_current) begin
        current_valid <= 1'b1;
      end else if (pair && (remaining <= bucket)) begin
        current_valid <= 1'b0;
      end

      if (pair && (remaining < bucket)) begin
        pending_valid <= 1'b1;
      end else if (pair) begin
        pending_valid <= 1'b0;
      end

      if (pair && (remaining == bucket)) begin
        extra_valid <= 1'b1;
      end else begin
        extra_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_current) begin
      current_index <= over_head_index;
      current_frequency <= over_head_frequency;
      current_cutoff <= over_head_frequency;
    end else if (pair) begin
      current_cutoff <= remaining;
    end

    if (pair) begin
      pending_index <= current_index;
      pending_frequency <= current_frequency;
      pending_cutoff <= remaining;
      extra_index <= current_index;
      extra_frequency <= current_frequency;
    end
  end

  assign general_done = under_finished && over_finished && !pending_valid && !current_valid && !extra_valid;
  assign error = running && !single_mode && scan_live && ((under_finished && !pending_valid && current_valid) || (over_finished && !over_valid && !current_valid && u_valid && !u_full));

  // memory port: a write always wins, the overfull scan reads before the underfull one
  assign over_grant = !write_enable && over_request;
  assign under_grant = !write_enable && !over_request && under_request;
  assign read_enable = (over_grant || under_grant);
  assign read_address = base_q | {3'b000, over_grant ? over_index : under_index};

  // table entries
  logic [7:0]  entry_index;
  logic [7:0]  entry_symbol;
  logic [11:0] entry_cutoff;
  logic [11:0] entry_offset;
  logic [12:0] entry_frequency;
  logic [12:0] symbol_field;

  always_comb begin
    entry_index = u_index;
    entry_symbol = u_index;
    entry_cutoff = '0;
    entry_offset = '0;
    entry_frequency = u_frequency;
    if (write_single) begin
      entry_index = fill_index[7:0];
      entry_symbol = single_symbol;
      entry_offset = 12'({4'd0, fill_index[7:0]} << (4'd12 - log_q));
      entry_frequency = (fill_index[7:0] == single_symbol) ? 13'd4096 : 13'd0;
    end else if (extra_valid) begin
      entry_index = extra_index;
      entry_symbol = extra_index;
      entry_frequency = extra_frequency;
    end else if (pair) begin
      entry_symbol = current_index;
      entry_cutoff = (take_pending ? pending_cutoff[11:0] : under_head_frequency[11:0]);
      entry_offset = remaining[11:0] - entry_cutoff;
    end
  end

  assign symbol_field = ({5'd0, entry_symbol} << (4'd13 - log_q)) | {1'b0, entry_cutoff};
  assign write_enable = write_single || extra_valid || write_full || write_pair;
  assign write_address = base_q | {3'b000, entry_index};
  assign write_data = {1'b0, entry_frequency, entry_offset, symbol_field};

endmodule
