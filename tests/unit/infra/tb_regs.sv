// Unit testbench of the register file and its crossings
`timescale 1ns / 1ps

module tb_regs;
  import edec_pkg::*;

  localparam int unsigned LANES = 4;
  localparam int unsigned SOURCES = LANES + 1;

  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic rst_reg = 1'b1;
  logic rst_core = 1'b1;
  logic rst_core_power = 1'b1;
  bit   core_clock_run = 1'b1;
  logic core_in_reset_status = 1'b1;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_irq;

  logic        core_reset_request;
  logic        pll_enable;
  logic [5:0]  pll_div_r;
  logic [11:0] pll_div_f;
  logic [2:0]  pll_div_q;
  logic        lock_lost_clear;

  logic        pass_start;
  logic [15:0] image_width;
  logic [15:0] image_height;
  logic [2:0]  channels;
  logic        group_dim;
  logic        stream_end = 1'b0;
  logic [31:0] sample_count = 32'h1234_5678;
  logic [LANES-1:0] lane_busy = 4'b1010;
  logic        setup_busy = 1'b1;
  logic        pass_failed = 1'b0;

  logic [SOURCES-1:0]       flag_valid = '0;
  logic [SOURCES-1:0][15:0] flag_group = '0;
  logic [SOURCES-1:0][7:0]  flag_reason = '0;
  logic [SOURCES-1:0]       flag_global = '0;
  logic [SOURCES-1:0]       flag_ready;

  int errors = 0;
  int pass_starts = 0;
  bit inject_fault;

  always #13.02 clk_reg = ~clk_reg;
  always #0.588 clk_core = core_clock_run ? ~clk_core : 1'b0;

  edec_regs #(
    .LANES(LANES)
  ) dut (
    .clk_reg(clk_reg),
    .rst_reg(rst_reg),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_irq(reg_irq),
    .lock_status(1'b1),
    .lock_lost_status(1'b0),
    .core_in_reset_status(core_in_reset_status),
    .core_reset_request(core_reset_request),
    .pll_enable(pll_enable),
    .pll_div_r(pll_div_r),
    .pll_div_f(pll_div_f),
    .pll_div_q(pll_div_q),
    .lock_lost_clear(lock_lost_clear),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .rst_core_power(rst_core_power),
    .pass_start(pass_start),
    .image_width(image_width),
    .image_height(image_height),
    .channels(channels),
    .group_dim(group_dim),
    .stream_end(stream_end),
    .sample_count(sample_count),
    .lane_busy(lane_busy),
    .setup_busy(setup_busy),
    .pass_failed(pass_failed),
    .flag_valid(flag_valid),
    .flag_group(flag_group),
    .flag_reason(flag_reason),
    .flag_global(flag_global),
    .flag_ready(flag_ready)
  );

  // protocol checks
  logic ack_last = 1'b0;
  always @(posedge clk_reg) begin
    if (reg_ack && ack_last) begin
      $error("reg_ack high for two cycles");
      errors++;
    end
    if (!reg_ack && reg_rdata != 32'd0) begin
      $error("reg_rdata not 0 outside an acknowledge");
      errors++;
    end
    if (rst_reg && reg_ack) begin
      $error("reg_ack in reset");
      errors++;
    end
    ack_last <= reg_ack;
  end

  always @(posedge clk_core) begin
    if (pass_start) begin
      pass_starts++;
    end
  end

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int cycles);
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    forever begin
      @(negedge clk_reg);
      cycles++;
      if (reg_ack) begin
        rdata = reg_rdata;
        break;
      end
      if (cycles > 2000) begin
        $error("access to %02h never acknowledged", addr);
        errors++;
        break;
      end
    end
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int cycles;
    access(1'b1, addr, wdata, unused, cycles);
    if (cycles != 2) begin
      $error("write to %02h took %0d cycles", addr, cycles);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    int cycles;
    access(1'b0, addr, 32'd0, value, cycles);
    if (inject_fault) begin
      expected = ~expected;
    end
    if ((value & mask) !== (expected & mask)) begin
      $error("read %02h gave %08h, expected %08h (mask %08h)", addr, value, expected, mask);
      errors++;
    end
  endtask

  task automatic send_flag(input int source, input logic [15:0] group, input logic [7:0] reason,
                           input bit global_section);
    @(posedge clk_core);
    #0.1;
    flag_valid[source] = 1'b1;
    flag_group[source] = group;
    flag_reason[source] = reason;
    flag_global[source] = global_section;
    do begin
      @(posedge clk_core);
    end while (!flag_ready[source]);
    #0.1;
    flag_valid[source] = 1'b0;
  endtask

  task automatic core_reset(input bit assert_reset);
    @(posedge clk_core);
    rst_core <= assert_reset;
    repeat (2) @(posedge clk_reg);
    core_in_reset_status <= assert_reset;
  endtask

  task automatic end_streams(input int count);
    repeat (count) begin
      @(posedge clk_core);
      stream_end <= 1'b1;
      @(posedge clk_core);
      stream_end <= 1'b0;
      repeat (3) @(posedge clk_core);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    int cycles;
    inject_fault = $test$plusargs("inject_fault");

    // reference reset alone, then core reset released later
    repeat (4) @(posedge clk_reg);
    rst_reg <= 1'b0;
    rst_core_power <= 1'b0;

    // access in the first cycle after the reset ends
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_CTRL, 32'h1);
    expect_read(REG_PLL_DIV, {5'd0, 3'd2, 4'd0, 12'd2125, 2'd0, 6'd48});
    expect_read(REG_STATUS, 32'h05);

    // core register while the core is in reset: next-cycle acknowledge with an error
    access(1'b0, REG_CORE_SAMPLES, 32'd0, value, cycles);
    if (cycles != 2 || value != 32'd0) begin
      $error("core read in reset: %0d cycles, value %08h", cycles, value);
      errors++;
    end
    expect_read(REG_STATUS, 32'h45);
    write_reg(REG_STATUS, 32'h40);
    expect_read(REG_STATUS, 32'h05);

    // START in reset is refused
    write_reg(REG_START, 32'd1);
    expect_read(REG_STATUS, 32'h45);
    write_reg(REG_STATUS, 32'hff);

    // configuration and core release
    write_reg(REG_PLL_DIV, {5'd0, 3'd1, 4'd0, 12'd100, 2'd0, 6'd3});
    expect_read(REG_PLL_DIV, {5'd0, 3'd1, 4'd0, 12'd100, 2'd0, 6'd3});
    if (pll_div_r != 6'd3 || pll_div_f != 12'd100 || pll_div_q != 3'd1) begin
      $error("PLL divider outputs wrong");
      errors++;
    end
    write_reg(REG_CTRL, 32'h2);
    if (core_reset_request || !pll_enable) begin
      $error("CTRL outputs wrong");
      errors++;
    end
    core_reset(1'b0);
    expect_read(REG_STATUS, 32'h01);

    // core register reads, three cycles slower than local ones
    access(1'b0, REG_CORE_SAMPLES, 32'd0, value, cycles);
    if (cycles != 5 || value != 32'h1234_5678) begin
      $error("core read took %0d cycles and gave %08h", cycles, value);
      errors++;
    end
    expect_read(REG_CORE_SAMPLES, 32'h1234_5678);
    expect_read(REG_CORE_STATE, 32'h1a);
    expect_read(8'h3f, 32'h0);

    // a pass of 300 x 200 at group size 128: 3 x 2 groups, 7 streams
    write_reg(REG_IMAGE_SIZE, {16'd200, 16'd300});
    write_reg(REG_FRAME, 32'h0000_0083);
    write_reg(REG_IRQ_ENABLE, 32'hff);
    expect_read(REG_IRQ_ENABLE, 32'hf2);
    write_reg(REG_START, 32'd1);
    expect_read(REG_STATUS, 32'h09);
    if (pass_starts != 1 || image_width != 16'd300 || image_height != 16'd200 || channels != 3'd3
        || group_dim != 1'b0) begin
      $error("pass start or geometry wrong: %0d starts, %0d x %0d", pass_starts, image_width,
             image_height);
      errors++;
    end

    // START during a pass is refused
    write_reg(REG_START, 32'd1);
    expect_read(REG_STATUS, 32'h49);
    write_reg(REG_STATUS, 32'h40);
    end_streams(6);
    repeat (6) @(posedge clk_reg);
    expect_read(REG_STATUS, 32'h09);
    end_streams(1);
    repeat (6) @(posedge clk_reg);
    expect_read(REG_STATUS, 32'h11);
    if (!reg_irq) begin
      $error("no interrupt for pass_done");
      errors++;
    end
    write_reg(REG_STATUS, 32'h10);
    repeat (2) @(posedge clk_reg);
    if (reg_irq) begin
      $error("interrupt stays after W1C");
      errors++;
    end

    // flags: nine reports overflow the eight-entry FIFO
    fork
      for (int i = 0; i < 5; i++) send_flag(0, 16'(i), 8'd3, 1'b0);
      for (int i = 0; i < 4; i++) send_flag(3, 16'(100 + i), 8'd7, 1'b1);
    join
    repeat (10) @(posedge clk_reg);
    expect_read(REG_STATUS, 32'ha1);
    for (int i = 0; i < 8; i++) begin
      access(1'b0, REG_FLAG, 32'd0, value, cycles);
      if (!value[31] || (value[23:16] != 8'd3 && value[23:16] != 8'd7)
          || value[30] != (value[23:16] == 8'd7)) begin
        $error("flag entry %0d wrong: %08h", i, value);
        errors++;
      end
      write_reg(REG_FLAG_POP, 32'd0);
    end
    expect_read(REG_FLAG, 32'h0);
    expect_read(REG_STATUS, 32'h81);
    write_reg(REG_STATUS, 32'h80);

    // Loss of lock in the middle of a core read: the core clock stops, the core goes into
    // reset and the waiting access ends with an error.
    core_clock_run = 1'b0;
    fork
      begin
        access(1'b0, REG_CORE_SAMPLES, 32'd0, value, cycles);
        if (value != 32'd0 || cycles < 3) begin
          $error("read across a core reset gave %08h after %0d cycles", value, cycles);
          errors++;
        end
      end
      begin
        repeat (4) @(posedge clk_reg);
        rst_core <= 1'b1;
        repeat (2) @(posedge clk_reg);
        core_in_reset_status <= 1'b1;
      end
    join
    core_clock_run = 1'b1;
    expect_read(REG_STATUS, 32'h45);
    write_reg(REG_STATUS, 32'h40);

    // after the core reset, no stale toggle starts a pass or reports a flag
    core_reset(1'b0);
    repeat (10) @(posedge clk_reg);
    expect_read(REG_STATUS, 32'h01);
    if (pass_starts != 1 || dut.pass_active) begin
      $error("a stale START reached the core after its reset");
      errors++;
    end

    // A core reset one to three reference cycles after the core took a flag: the flag arrives
    // whole or not at all.
    for (int offset = 0; offset < 4; offset++) begin
      send_flag(1, 16'h0155, 8'd13, 1'b0);
      repeat (offset) @(posedge clk_reg);
      core_reset(1'b1);
      repeat (4) @(posedge clk_reg);
      core_reset(1'b0);
      repeat (6) @(posedge clk_reg);
      for (int entry = 0; entry < 3; entry++) begin
        access(1'b0, REG_FLAG, 32'd0, value, cycles);
        if (value == 32'd0) begin
          break;
        end
        if (value != 32'h800d_0155 || entry > 0) begin
          $error("flag entry %0d after a core reset at offset %0d: %08h", entry, offset, value);
          errors++;
        end
        write_reg(REG_FLAG_POP, 32'd0);
      end
    end
    expect_read(REG_STATUS, 32'h01);

    // A core reset between a core read's event and its answer: the read ends with its data, or
    // with 0 and access_error.
    for (int offset = 1; offset < 6; offset++) begin
      fork
        access(1'b0, REG_CORE_SAMPLES, 32'd0, value, cycles);
        begin
          repeat (offset) @(posedge clk_reg);
          core_reset(1'b1);
        end
      join
      access(1'b0, REG_STATUS, 32'd0, status, cycles);
      if (!(value == 32'h1234_5678 && !status[6]) && !(value == 32'd0 && status[6])) begin
        $error("core read met by a core reset at offset %0d: %08h, access_error %b", offset, value,
               status[6]);
        errors++;
      end
      write_reg(REG_STATUS, 32'h40);
      core_reset(1'b0);
      repeat (4) @(posedge clk_reg);
    end
    expect_read(REG_STATUS, 32'h01);

    // reference reset in mid-traffic
    fork
      access(1'b0, REG_CORE_SAMPLES, 32'd0, value, cycles);
      begin
        @(posedge clk_reg);
        rst_reg <= 1'b1;
        rst_core_power <= 1'b1;
        rst_core <= 1'b1;
        core_in_reset_status <= 1'b1;
        repeat (3) @(posedge clk_reg);
        rst_reg <= 1'b0;
        rst_core_power <= 1'b0;
      end
    join
    expect_read(REG_CTRL, 32'h1);

    if (errors == 0) begin
      $display("tb_regs PASS");
    end else begin
      $error("tb_regs FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
