// Sample loop testbench: tree and row memories as arrays, a symbol decoder
// stand-in that answers each request a fixed number of cycles later with the
// next token, and a check of every sample against the vectors.
module tb_lane_loop;

  localparam int TOKEN_LATENCY = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // vectors
  string       folder;
  logic [33:0] tree_words [256];
  logic [31:0] channel_words [8];
  logic [31:0] tokens [65536];
  logic [21:0] expected [65536];
  logic [31:0] counts [5];

  logic [167:0] channel_table;
  logic [5:0]   coded;
  logic [16:0]  stream_id;

  // loop
  logic               begin_stream;
  logic               hold;
  logic               running;
  logic               root_we;
  logic [33:0]        root_data;
  logic               node_read;
  logic [7:0]         node_addr;
  logic [33:0]        node_data;
  logic               row_ce;
  logic               row_we;
  logic [7:0]         row_addr;
  logic [33:0]        row_wdata;
  logic [33:0]        row_rdata;
  logic               sym_request;
  logic [4:0]         sym_cluster;
  logic               sym_valid;
  logic [31:0]        sym_value;
  logic               sample_valid;
  logic signed [16:0] sample;
  logic [7:0]         sample_x;
  logic [7:0]         sample_y;
  logic               sample_last;
  logic [27:0]        sample_entry;
  logic [2:0]         sample_channel;
  logic               finished;
  logic               was_running;
  logic               fault;
  logic [7:0]         fault_reason;

  edec_lane_loop dut (
    .clk(clk),
    .rst(rst),
    .begin_stream(begin_stream),
    .stop(1'b0),
    .hold(hold),
    .channel_table(channel_table),
    .coded(coded),
    .running(running),
    .stream_id(stream_id),
    .root_we(root_we),
    .root_data(root_data),
    .walking(),
    .node_read(node_read),
    .node_addr(node_addr),
    .node_data(node_data),
    .row_ce(row_ce),
    .row_we(row_we),
    .row_addr(row_addr),
    .row_wdata(row_wdata),
    .row_rdata(row_rdata),
    .sym_request(sym_request),
    .sym_cluster(sym_cluster),
    .sym_ready(1'b1),
    .sym_valid(sym_valid),
    .sym_value(sym_value),
    .sample_valid(sample_valid),
    .sample(sample),
    .sample_x(sample_x),
    .sample_y(sample_y),
    .sample_last(sample_last),
    .sample_entry(sample_entry),
    .sample_channel(sample_channel),
    .fault(fault),
    .fault_reason(fault_reason)
  );

  // memories
  logic [33:0] row_memory [256];

  always_ff @(posedge clk) begin
    if (node_read) begin
      node_data <= tree_words[node_addr];
    end else begin
      node_data <= 34'bx;
    end
    if (row_ce & row_we) begin
      row_memory[row_addr] <= row_wdata;
    end
    if (row_ce & ~row_we) begin
      row_rdata <= row_memory[row_addr];
    end else begin
      row_rdata <= 34'bx;
    end
  end

  // symbol decoder stand-in
  logic [TOKEN_LATENCY-1:0] pending;
  logic [4:0]               cluster_pipe [TOKEN_LATENCY];
  int                       token_index;
  logic [4:0]               answered_cluster;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= {pending[TOKEN_LATENCY-2:0], sym_request};
    end
    cluster_pipe[0] <= sym_cluster;
    for (int i = 1; i < TOKEN_LATENCY; i++) begin
      cluster_pipe[i] <= cluster_pipe[i-1];
    end
  end

  assign sym_valid = pending[TOKEN_LATENCY-1];
  assign sym_value = tokens[token_index];
  assign answered_cluster = cluster_pipe[TOKEN_LATENCY-1];

  // checks
  int  sample_index;
  logic expected_fault_seen = 1'b0;
  int  errors;
  int  cycles;
  int  first_issue;
  logic [4:0] request_cluster [65536];
  int  request_index;

  always_ff @(posedge clk) begin
    was_running <= running;
  end

  assign finished = was_running & ~running;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_index <= 0;
      token_index <= 0;
      request_index <= 0;
    end
    if (sym_request) begin
      request_cluster[request_index] <= sym_cluster;
      request_index <= request_index + 1;
    end
    if (sym_valid) begin
      token_index <= token_index + 1;
    end
    if (sample_valid) begin
      if (sample !== expected[sample_index][16:0] || request_cluster[sample_index] !== expected[sample_index][21:17]) begin
        if (errors < 10) begin
          $display("sample %0d at x %0d y %0d channel %0d: got %0d cluster %0d, expected %0d cluster %0d", sample_index,
                   sample_x, sample_y, sample_channel, sample, request_cluster[sample_index],
                   $signed(expected[sample_index][16:0]), expected[sample_index][21:17]);
        end
        errors <= errors + 1;
      end
      sample_index <= sample_index + 1;
    end
    if (fault) begin
      if (fault_reason == 8'd10 && sample_index == counts[4]) begin
        expected_fault_seen <= 1'b1;
      end else begin
        $display("fault reason %0d at sample %0d", fault_reason, sample_index);
        errors <= errors + 1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/tree.hex"}, tree_words);
    $readmemh({folder, "/channels.hex"}, channel_words);
    $readmemh({folder, "/tokens.hex"}, tokens);
    $readmemh({folder, "/expect.hex"}, expected);
    channel_table = '0;
    coded = '0;
    for (int i = 0; i < 6; i++) begin
      if (i < counts[1]) begin
        channel_table[28*i +: 28] = channel_words[i][27:0];
        coded[i] = 1'b1;
      end
    end
    stream_id = 17'(counts[3]);
    hold = 1'b0;
    begin_stream = 1'b0;
    root_we = 1'b0;
    errors = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    root_we <= 1'b1;
    root_data <= tree_words[0];
    @(posedge clk);
    root_we <= 1'b0;
    begin_stream <= 1'b1;
    @(posedge clk);
    begin_stream <= 1'b0;
    cycles = 0;
    while (!finished && cycles < 2000000 && errors == 0) begin
      @(posedge clk);
      cycles++;
    end
    @(posedge clk);
    if (counts[4] != 32'hFFFFFFFF && !expected_fault_seen) begin
      $display("the range fault at sample %0d was not flagged", counts[4]);
      errors++;
    end
    if (sample_index != counts[2]) begin
      $display("samples: got %0d, expected %0d", sample_index, counts[2]);
      errors++;
    end
    $display("RESULT samples %0d cycles %0d cycles_per_sample %0.3f", sample_index, cycles,
             real'(cycles) / real'(sample_index));
    if (errors != 0) begin
      $error("FAIL with %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
