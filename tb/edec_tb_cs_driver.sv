// Codestream DMA model of the edec testbench
`timescale 1ns / 1ps

module edec_tb_cs_driver
  import edec_tb_pkg::*;
(
  input  logic clk,
  output logic [127:0] cs_tdata,
  output logic [15:0] cs_tkeep,
  output logic cs_tlast,
  output logic [1:0] cs_tdest,
  output logic cs_tuser,
  output logic cs_tvalid,
  input  logic cs_tready,
  input  logic [3:0] cs_req
);

  localparam int MODE_IN_ORDER = 0;
  localparam int MODE_REQUEST = 1;
  localparam int CHUNK_BEATS = 4;


  int gap_percent;
  int generation;
  int fed_beats;
  longint accepted_total;
  longint stall_cycles;
  bit feeding;

  int lane_count [LANES];
  int lane_beat [LANES][MAX_INPUT];

  initial begin
    gap_percent = 0;
    generation = 0;
    fed_beats = 0;
    accepted_total = 0;
    stall_cycles = 0;
    feeding = 0;
    idle_bus();
  end

  function automatic void idle_bus();
    cs_tvalid = 1'b0;
    cs_tdata = {$urandom, $urandom, $urandom, $urandom};
    cs_tkeep = 16'($urandom);
    cs_tlast = 1'($urandom);
    cs_tdest = 2'($urandom);
    cs_tuser = 1'($urandom);
  endfunction

  function automatic void drive(logic [151:0] beat);
    cs_tvalid = 1'b1;
    cs_tdata = in_data(beat);
    cs_tkeep = in_keep(beat);
    cs_tlast = in_last(beat);
    cs_tdest = in_dest(beat);
    cs_tuser = in_user(beat);
  endfunction

  // Stops every feed in progress and drops tvalid; a feed that wakes later sees the new
  // generation and leaves the bus alone.
  function automatic void abort();
    generation++;
    feeding = 0;
    idle_bus();
  endfunction

  // random idle cycles
  task automatic gap(int owner);
    while (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
      if (generation != owner)
        return;
      idle_bus();
      @(negedge clk);
    end
  endtask

  // One beat, held with its data until the port takes it. Called at a falling edge; the
  // port's tready is a flop output, so its value here is the one the next rising edge uses.
  task automatic put(logic [151:0] beat, int owner, output bit taken);
    taken = 0;
    if (generation != owner)
      return;
    drive(beat);
    forever begin
      if (cs_tready) begin
        @(negedge clk);
        if (generation != owner)
          return;
        taken = 1;
        accepted_total++;
        return;
      end
      stall_cycles++;
      @(negedge clk);
      if (generation != owner)
        return;
    end
  endtask

  // the loaded case's beats
  task automatic feed(int mode, output bit complete);
    int owner;
    bit taken;
    owner = generation;
    complete = 0;
    fed_beats = 0;
    stall_cycles = 0;
    feeding = 1;
    @(negedge clk);
    if (generation != owner)
      return;

    if (mode == MODE_IN_ORDER) begin
      for (int i = 0; i < input_count; i++) begin
        gap(owner);
        put(case_input[i], owner, taken);
        if (!taken)
          return;
        fed_beats++;
      end
    end else begin
      feed_by_request(owner, complete);
      if (!complete)
        return;
    end

    if (generation == owner) begin
      idle_bus();
      feeding = 0;
      complete = 1;
    end
  endtask

  // Chunks of four beats to lanes whose cs_req is high, round robin, a chunk started only in a
  // cycle with its lane's cs_req high. Group lanes wait for the global descriptor, because after
  // a core reset the ingest drops all beats until it.
  task automatic feed_by_request(int owner, output bit complete);
    int next [LANES];
    int lane;
    int start;
    int left;
    bit global_first;
    bit global_sent;
    bit taken;
    complete = 0;

    for (int l = 0; l < LANES; l++) begin
      lane_count[l] = 0;
      next[l] = 0;
    end
    for (int i = 0; i < input_count; i++) begin
      lane = int'(in_dest(case_input[i]));
      lane_beat[lane][lane_count[lane]] = i;
      lane_count[lane]++;
    end
    global_first = in_user(case_input[0]) && in_data(case_input[0])[3:0] == 4'd0;
    global_sent = !global_first;
    start = 0;
    left = input_count;

    while (left > 0) begin
      lane = -1;
      for (int k = 0; k < LANES; k++) begin
        int candidate;
        candidate = (start + k) % LANES;
        if (next[candidate] < lane_count[candidate] && cs_req[candidate] &&
            (global_sent || lane_beat[candidate][next[candidate]] == 0)) begin
          lane = candidate;
          break;
        end
      end

      if (lane < 0) begin
        idle_bus();
        @(negedge clk);
        if (generation != owner)
          return;
        continue;
      end

      for (int b = 0; b < CHUNK_BEATS && next[lane] < lane_count[lane]; b++) begin
        gap(owner);
        put(case_input[lane_beat[lane][next[lane]]], owner, taken);
        if (!taken)
          return;
        next[lane]++;
        fed_beats++;
        left--;
        global_sent = 1;
      end
      idle_bus();
      start = (lane + 1) % LANES;
    end
    complete = 1;
  endtask

  // beats of the loaded case's first chunk
  function automatic int first_chunk_beats();
    int lane;
    int beats;
    lane = int'(in_dest(case_input[0]));
    beats = 0;
    for (int i = 0; i < input_count && beats < CHUNK_BEATS; i++)
      if (int'(in_dest(case_input[i])) == lane)
        beats++;
    return beats;
  endfunction

  // Beats held on the port across a reset: each must wait while tready is 0 and be taken
  // once the port leaves reset.
  task automatic present(logic [151:0] beat, output bit taken);
    int owner;
    owner = generation;
    put(beat, owner, taken);
    if (generation == owner)
      idle_bus();
  endtask

endmodule
