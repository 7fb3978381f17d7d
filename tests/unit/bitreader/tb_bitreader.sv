// Bit reader testbench: random sections, random consumes, skips and overruns
module tb_bitreader;

  localparam int SECTIONS = 60;
  localparam int MAX_BYTES = 300;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         in_desc;
  logic         in_room4;
  logic         sec_active;
  logic [3:0]   sec_kind;
  logic [15:0]  sec_group;
  logic [31:0]  br_peek;
  logic         br_avail;
  logic         br_end;
  logic         br_overrun;
  logic         sd_consume;
  logic [5:0]   sd_consume_bits;
  logic         lane_consume;
  logic [5:0]   lane_consume_bits;
  logic         lane_skip;
  logic         setup_active;
  logic         setup_consume;
  logic [5:0]   setup_consume_bits;
  logic         setup_skip;

  edec_bitreader dut (.*);

  always #5 clk = ~clk;

  // sections
  int          section_bytes [SECTIONS];
  logic [3:0]  section_kind [SECTIONS];
  logic [15:0] section_group [SECTIONS];
  logic [7:0]  section_data [SECTIONS][MAX_BYTES];
  bit          stray_before [SECTIONS];
  int          errors = 0;
  int          consumed_bits = 0;
  int          skips = 0;
  int          overruns = 0;

  initial begin
    for (int s = 0; s < SECTIONS; s++) begin
      section_bytes[s] = 1 + ($urandom % MAX_BYTES);
      if (s % 7 == 3) begin
        section_bytes[s] = 16 * (1 + ($urandom % 4));
      end
      section_kind[s] = 4'($urandom % 3);
      section_group[s] = 16'($urandom);
      stray_before[s] = (s > 0) && ($urandom % 8 == 0);
      for (int b = 0; b < MAX_BYTES; b++) begin
        section_data[s][b] = 8'($urandom);
      end
    end
  end

  // driver
  task automatic send_beat(input logic [127:0] data, input logic [15:0] keep, input logic last, input logic desc);
    while ($urandom % 4 == 0) begin
      @(posedge clk);
    end
    in_valid <= 1'b1;
    in_data <= data;
    in_keep <= keep;
    in_last <= last;
    in_desc <= desc;
    @(posedge clk);
    while (!in_ready) begin
      @(posedge clk);
    end
    in_valid <= 1'b0;
  endtask

  initial begin
    logic [127:0] beat;
    int           left;
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_last = 1'b0;
    in_desc = 1'b0;
    wait (!rst);
    @(posedge clk);
    for (int s = 0; s < SECTIONS; s++) begin
      if (stray_before[s]) begin
        send_beat({4{32'($urandom)}}, 16'hffff, 1'b0, 1'b0);
      end
      send_beat({96'($urandom), section_group[s], 12'd0, section_kind[s]}, 16'hffff, 1'b0, 1'b1);
      left = section_bytes[s];
      for (int o = 0; o < section_bytes[s]; o += 16) begin
        for (int b = 0; b < 16; b++) begin
          beat[8 * b +: 8] = (b < left) ? section_data[s][o + b] : 8'($urandom);
        end
        send_beat(beat, (left >= 16) ? 16'hffff : 16'((1 << left) - 1), left <= 16, 1'b0);
        left -= 16;
      end
    end
  end

  // reference bits
  function automatic logic [31:0] expected_peek(input int s, input int position);
    logic [31:0] bits;
    for (int j = 0; j < 32; j++) begin
      int p;
      p = position + j;
      bits[j] = (p < 8 * section_bytes[s]) ? section_data[s][p / 8][p % 8] : 1'b0;
    end
    return bits;
  endfunction

  // consumer
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic consume(input int bits, input int port);
    while (!br_avail) begin
      tick();
    end
    sd_consume <= (port == 0);
    lane_consume <= (port == 1) && !setup_active;
    setup_consume <= (port == 1) && setup_active;
    sd_consume_bits <= 6'(bits);
    lane_consume_bits <= 6'(bits);
    setup_consume_bits <= 6'(bits);
    tick();
    sd_consume <= 1'b0;
    lane_consume <= 1'b0;
    setup_consume <= 1'b0;
  endtask

  task automatic skip_section();
    lane_skip <= !setup_active;
    setup_skip <= setup_active;
    tick();
    lane_skip <= 1'b0;
    setup_skip <= 1'b0;
    skips++;
  endtask

  initial begin
    int position;
    int total;
    int bits;
    int plan;
    sd_consume = 1'b0;
    sd_consume_bits = '0;
    lane_consume = 1'b0;
    lane_consume_bits = '0;
    lane_skip = 1'b0;
    setup_active = 1'b0;
    setup_consume = 1'b0;
    setup_consume_bits = '0;
    setup_skip = 1'b0;
    repeat (4) tick();
    rst <= 1'b0;

    for (int s = 0; s < SECTIONS; s++) begin
      // the raw port follows setup_active one cycle later
      setup_active <= (s % 3 == 1);
      tick();
      while (!sec_active) begin
        tick();
      end
      if ((sec_kind !== section_kind[s]) || (sec_group !== section_group[s])) begin
        $error("section %0d: descriptor %0h/%0h, expected %0h/%0h", s, sec_kind, sec_group, section_kind[s], section_group[s]);
        errors++;
      end
      if (br_overrun !== 1'b0) begin
        $error("section %0d: overrun left from the previous section", s);
        errors++;
      end
      position = 0;
      total = 8 * section_bytes[s];
      plan = $urandom % 4;
      forever begin
        while (!br_avail) begin
          tick();
        end
        if (br_peek !== expected_peek(s, position)) begin
          $error("section %0d bit %0d: peek %08h, expected %08h", s, position, br_peek, expected_peek(s, position));
          errors++;
        end
        if (br_end !== (position == total)) begin
          $error("section %0d bit %0d: end flag %b", s, position, br_end);
          errors++;
        end
        if (position == total && plan != 3) begin
          break;
        end
        if (plan == 0 && position > total / 2) begin
          break;
        end
        bits = (position < total - 40) ? ($urandom % 33) : ($urandom % 9);
        if ((plan == 3) && (position + bits > total)) begin
          bits = total - position + 1 + ($urandom % 8);
          consume(bits, $urandom % 2);
          tick();
          if (br_overrun !== 1'b1) begin
            $error("section %0d: no overrun after reading past the end", s);
            errors++;
          end
          overruns++;
          break;
        end
        if (position + bits > total) begin
          bits = total - position;
        end
        consume(bits, $urandom % 2);
        position += bits;
        consumed_bits += bits;
      end
      skip_section();
      if (sec_active) begin
        $error("section %0d: still active after the skip", s);
        errors++;
      end
    end

    repeat (20) tick();
    if (in_room4 !== 1'b1 || in_ready !== 1'b1) begin
      $error("FIFO not empty at the end");
      errors++;
    end
    $display("bitreader: %0d sections, %0d bits checked, %0d skips, %0d overruns, %0d errors", SECTIONS, consumed_bits, skips, overruns, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  // control outputs are known from the first cycle after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({in_ready, in_room4, sec_active, sec_kind, sec_group, br_avail, br_end, br_overrun, br_peek})) begin
      $error("unknown output");
      errors++;
    end
  end

  initial begin
    #2000000;
    $fatal(1, "timeout");
  end

endmodule
