// Case storage, stream table and reporting of the edec testbench
`timescale 1ns / 1ps
`ifndef EDEC_LANES
`define EDEC_LANES 3
`endif

package edec_tb_pkg;

  localparam int LANES = `EDEC_LANES;
  localparam int MAX_CONFIG = 64;
  localparam int MAX_INPUT = 65536;
  localparam int MAX_EXPECT = 131072;
  localparam int MAX_FLAGS = 512;
  localparam int MAX_STREAMS = 1024;
  localparam int MAX_SECTIONS = 1024;

  // case files
  string case_root = "tests/cases";
  string case_name;
  int config_count;
  int input_count;
  int expect_count;
  int flag_count;
  logic [31:0] case_counts [0:3];
  logic [39:0] case_config [0:MAX_CONFIG-1];
  logic [151:0] case_input [0:MAX_INPUT-1];
  logic [187:0] case_expect [0:MAX_EXPECT-1];
  logic [31:0] case_flags [0:MAX_FLAGS-1];

  // sections of input.hex
  int section_count;
  int section_first [MAX_SECTIONS];
  int section_length [MAX_SECTIONS];
  int section_lane [MAX_SECTIONS];
  logic [16:0] section_key [MAX_SECTIONS];

  // streams of expect.hex
  int stream_count;
  int stream_first [MAX_STREAMS];
  int stream_length [MAX_STREAMS];
  int stream_lane [MAX_STREAMS];
  logic [16:0] stream_key [MAX_STREAMS];

  // Group sections may go to any lane, so a case can be replayed with its groups moved by
  // this many lanes. The global section stays on lane 0.
  int lane_rotation = 0;

  // The workload case of a level has two groups a lane, written for its lane count.
  function automatic string workload_case();
    return LANES == 3 ? "workload" : $sformatf("workload%0d", LANES);
  endfunction

  // results
  int error_count;
  int check_count;

  // beat fields
  function automatic logic [127:0] in_data(logic [151:0] beat);
    return beat[127:0];
  endfunction

  function automatic logic [15:0] in_keep(logic [151:0] beat);
    return beat[143:128];
  endfunction

  function automatic logic in_last(logic [151:0] beat);
    return beat[144];
  endfunction

  function automatic logic in_user(logic [151:0] beat);
    return beat[145];
  endfunction

  function automatic logic [1:0] in_dest(logic [151:0] beat);
    return beat[147:146];
  endfunction

  function automatic logic [187:0] pack_sample(logic last, logic [15:0] keep, logic [39:0] user,
                                               logic [127:0] data);
    return {3'b000, last, keep, user, data};
  endfunction

  function automatic logic [16:0] sample_key(logic [187:0] beat);
    return {beat[128 + 21], beat[143:128]};
  endfunction

  function automatic string key_name(logic [16:0] key);
    if (key[16])
      return $sformatf("global/%0d", key[15:0]);
    return $sformatf("group %0d", key[15:0]);
  endfunction

  // Bytes that tkeep marks invalid, and bit 16 of invalid samples, are left out of the compare.
  function automatic logic [187:0] sample_mask(logic [187:0] beat);
    logic [187:0] mask;
    logic [15:0] keep;
    keep = beat[183:168];
    mask = '1;
    for (int b = 0; b < 16; b++)
      mask[8 * b +: 8] = {8{keep[b]}};
    for (int k = 0; k < 8; k++)
      mask[128 + 32 + k] = keep[2 * k];
    return mask;
  endfunction

  function automatic string sample_text(logic [187:0] beat);
    return $sformatf("last %0b keep %04h user %010h data %032h",
                     beat[184], beat[183:168], beat[167:128], beat[127:0]);
  endfunction

  // Decoded samples a beat carries: pixels for expanded palette beats, valid slots otherwise.
  function automatic int beat_samples(logic [187:0] beat);
    logic [39:0] user;
    logic [15:0] keep;
    int slots;
    int comps;
    user = beat[167:128];
    keep = beat[183:168];
    if (user[31])
      return 0;
    slots = $countones(keep) / 2;
    if (user[23:22] == 2'd3) begin
      comps = int'(user[29:24]);
      if (comps < 1)
        comps = 1;
      if (comps > 4)
        comps = 4;
      return slots / comps;
    end
    return slots;
  endfunction

  // reporting
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    else if (error_count == 21)
      $display("BENCH FAIL: further failures not printed");
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] wanted);
    check_count++;
    if (seen !== wanted)
      fail($sformatf("%s: read %0h, expected %0h", what, seen, wanted));
  endfunction

  // case loading
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    config_count = 0;
    input_count = 0;
    expect_count = 0;
    flag_count = 0;
    section_count = 0;
    stream_count = 0;

    if (!file_exists({folder, "/counts.hex"})) begin
      fail($sformatf("case %s: %s/counts.hex is missing", name, folder));
      return 0;
    end
    for (int i = 0; i < 4; i++)
      case_counts[i] = 'x;
    $readmemh({folder, "/counts.hex"}, case_counts, 0, 3);
    for (int i = 0; i < 4; i++) begin
      if ($isunknown(case_counts[i])) begin
        fail($sformatf("case %s: counts.hex has fewer than four lines", name));
        return 0;
      end
    end
    config_count = int'(case_counts[0]);
    input_count = int'(case_counts[1]);
    expect_count = int'(case_counts[2]);
    flag_count = int'(case_counts[3]);
    if (config_count > MAX_CONFIG || input_count > MAX_INPUT || expect_count > MAX_EXPECT ||
        flag_count > MAX_FLAGS || input_count == 0 || expect_count == 0) begin
      fail($sformatf("case %s: counts %0d %0d %0d %0d are outside the bench's tables", name,
                     config_count, input_count, expect_count, flag_count));
      return 0;
    end

    if (!read_table({folder, "/config.hex"}, config_count, 0) ||
        !read_table({folder, "/input.hex"}, input_count, 1) ||
        !read_table({folder, "/expect.hex"}, expect_count, 2) ||
        !read_table({folder, "/flags.hex"}, flag_count, 3))
      return 0;

    if (!split_sections())
      return 0;
    rotate_lanes();
    if (!split_streams())
      return 0;
    return 1;
  endfunction

  function automatic void rotate_lanes();
    int lane;
    for (int s = 0; s < section_count; s++) begin
      if (!section_key[s][16]) begin
        lane = (section_lane[s] + lane_rotation) % LANES;
        section_lane[s] = lane;
        for (int i = section_first[s]; i < section_first[s] + section_length[s]; i++)
          case_input[i][147:146] = 2'(lane);
      end
    end
  endfunction

  function automatic bit read_table(string path, int count, int which);
    if (count == 0)
      return 1;
    if (!file_exists(path)) begin
      fail($sformatf("case %s: %s is missing", case_name, path));
      return 0;
    end
    case (which)
      0: begin
        case_config[count - 1] = 'x;
        $readmemh(path, case_config, 0, count - 1);
        if ($isunknown(case_config[count - 1])) begin
          fail($sformatf("%s is shorter than counts.hex says", path));
          return 0;
        end
      end
      1: begin
        case_input[count - 1] = 'x;
        $readmemh(path, case_input, 0, count - 1);
        if ($isunknown(case_input[count - 1])) begin
          fail($sformatf("%s is shorter than counts.hex says", path));
          return 0;
        end
      end
      2: begin
        case_expect[count - 1] = 'x;
        $readmemh(path, case_expect, 0, count - 1);
        if ($isunknown(case_expect[count - 1])) begin
          fail($sformatf("%s is shorter than counts.hex says", path));
          return 0;
        end
      end
      default: begin
        case_flags[count - 1] = 'x;
        $readmemh(path, case_flags, 0, count - 1);
        if ($isunknown(case_flags[count - 1])) begin
          fail($sformatf("%s is shorter than counts.hex says", path));
          return 0;
        end
      end
    endcase
    return 1;
  endfunction

  function automatic bit split_sections();
    logic [151:0] beat;
    for (int i = 0; i < input_count; i++) begin
      beat = case_input[i];
      if (in_user(beat) || i == 0) begin
        if (section_count == MAX_SECTIONS) begin
          fail($sformatf("case %s: more than %0d sections", case_name, MAX_SECTIONS));
          return 0;
        end
        section_first[section_count] = i;
        section_length[section_count] = 0;
        section_lane[section_count] = int'(in_dest(beat));
        section_key[section_count] = {in_data(beat)[3:0] == 4'd0, in_data(beat)[31:16]};
        section_count++;
      end
      section_length[section_count - 1]++;
    end
    return 1;
  endfunction

  function automatic bit split_streams();
    logic [187:0] beat;
    bit open;
    open = 0;
    for (int i = 0; i < expect_count; i++) begin
      beat = case_expect[i];
      if (!open) begin
        if (stream_count == MAX_STREAMS) begin
          fail($sformatf("case %s: more than %0d streams", case_name, MAX_STREAMS));
          return 0;
        end
        stream_first[stream_count] = i;
        stream_length[stream_count] = 0;
        stream_key[stream_count] = sample_key(beat);
        stream_lane[stream_count] = lane_of(sample_key(beat), stream_count);
        stream_count++;
        open = 1;
      end
      if (sample_key(beat) != stream_key[stream_count - 1]) begin
        fail($sformatf("case %s: expect.hex line %0d changes stream before its stream-end beat",
                       case_name, i + 1));
        return 0;
      end
      stream_length[stream_count - 1]++;
      if (beat[128 + 31])
        open = 0;
    end
    if (open) begin
      fail($sformatf("case %s: expect.hex ends inside a stream", case_name));
      return 0;
    end
    return 1;
  endfunction

  // Streams and sections pair up in order; a repeated key takes the next unused section.
  function automatic int lane_of(logic [16:0] key, int stream);
    int seen;
    seen = 0;
    for (int s = 0; s < stream; s++)
      if (stream_key[s] == key)
        seen++;
    for (int s = 0; s < section_count; s++) begin
      if (section_key[s] == key) begin
        if (seen == 0)
          return section_lane[s];
        seen--;
      end
    end
    return -1;
  endfunction

endpackage
