// Unit testbench of the codestream ingest
`timescale 1ns / 1ps

module tb_ingest #(
  parameter int unsigned LANES = 4
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [127:0] cs_tdata = '0;
  logic [15:0]  cs_tkeep = '0;
  logic         cs_tlast = 1'b0;
  logic [1:0]   cs_tdest = '0;
  logic         cs_tuser = 1'b0;
  logic         cs_tvalid = 1'b0;
  logic         cs_tready;
  logic [3:0]   cs_req;

  logic [LANES-1:0] in_valid;
  logic [LANES-1:0] in_ready;
  logic [127:0]     in_data;
  logic [15:0]      in_keep;
  logic             in_last;
  logic             in_desc;
  logic [LANES-1:0] in_room4;

  int errors = 0;
  int fifo_count [LANES];
  logic [127:0] fifo_data [LANES][$];
  logic [127:0] expected [LANES][$];
  int drain_percent = 30;
  bit synced = 1'b0;
  int stalls = 0;
  int received = 0;
  int sequence_number = 0;
  bit inject_fault;

  always #0.588 clk = ~clk;

  edec_ingest #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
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

  // lane FIFOs of eight beats, drained at random
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      in_ready[i] = fifo_count[i] < 8;
      in_room4[i] = fifo_count[i] <= 4;
    end
  end

  initial begin
    for (int i = 0; i < LANES; i++) begin
      fifo_count[i] = 0;
    end
  end

  always @(posedge clk) begin
    if ($countones(in_valid) > 1) begin
      $error("more than one lane valid");
      errors++;
    end
    for (int i = 0; i < LANES; i++) begin
      if (in_valid[i] && in_ready[i]) begin
        fifo_data[i].push_back(in_data);
        fifo_count[i]++;
      end
      if (fifo_count[i] > 0 && $urandom_range(99) < drain_percent) begin
        logic [127:0] beat;
        beat = fifo_data[i].pop_front();
        fifo_count[i]--;
        received++;
        if (expected[i].size() == 0) begin
          $error("lane %0d got an unexpected beat %h", i, beat);
          errors++;
        end else begin
          logic [127:0] want;
          want = expected[i].pop_front();
          if (inject_fault && received == 50) begin
            want = ~want;
          end
          if (beat !== want) begin
            $error("lane %0d got %h, expected %h", i, beat, want);
            errors++;
          end
        end
      end
    end
  end

  // reset outputs
  always @(negedge clk) begin
    if (rst && (cs_tready || cs_req != 4'd0)) begin
      $error("cs_tready or cs_req high in reset");
      errors++;
    end
  end

  // Port model: a beat is accepted at a rising edge with valid and ready both high.
  task automatic send(input int lane, input bit descriptor, input logic [3:0] kind,
                      input bit must_not_stall);
    logic [127:0] data;
    sequence_number++;
    data = {32'(sequence_number), 32'(lane), 60'h0, kind};
    if (!descriptor) begin
      data[3:0] = 4'hf;
    end
    cs_tdata <= data;
    cs_tkeep <= 16'hffff;
    cs_tlast <= 1'b0;
    cs_tdest <= 2'(lane);
    cs_tuser <= descriptor;
    cs_tvalid <= 1'b1;
    forever begin
      @(posedge clk);
      if (cs_tready) begin
        break;
      end
      if (must_not_stall) begin
        stalls++;
      end
    end
    if (descriptor && kind == 4'd0) begin
      synced = 1'b1;
    end
    if (synced && lane < LANES) begin
      expected[lane].push_back(data);
    end
    cs_tvalid <= 1'b0;
  endtask

  task automatic wait_drained();
    int idle;
    idle = 0;
    while (idle < 20) begin
      @(posedge clk);
      idle = (dut.capture_valid || dut.skid_count != 2'd0 || in_valid != '0) ? 0 : idle + 1;
    end
    drain_percent = 100;
    repeat (40) @(posedge clk);
    drain_percent = 30;
  endtask

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // beats before the global descriptor are dropped
    send(1, 1'b0, 4'd0, 1'b0);
    send(2, 1'b1, 4'd1, 1'b0);
    send(0, 1'b0, 4'd0, 1'b0);
    send(0, 1'b1, 4'd0, 1'b0);
    for (int i = 0; i < 6; i++) begin
      send(0, 1'b0, 4'd0, 1'b0);
    end
    wait_drained();

    // a DMA that follows cs_req never sees cs_tready low
    for (int chunk = 0; chunk < 600; chunk++) begin
      int lane;
      int length;
      do begin
        @(posedge clk);
        lane = $urandom_range(LANES - 1);
      end while (!cs_req[lane]);
      length = $urandom_range(4, 1);
      for (int k = 0; k < length; k++) begin
        send(lane, 1'b0, 4'd0, 1'b1);
        if ($urandom_range(3) == 0) begin
          @(posedge clk);
        end
      end
    end
    if (stalls != 0) begin
      $error("a DMA that follows cs_req was stalled %0d times", stalls);
      errors++;
    end
    wait_drained();

    // a DMA that ignores cs_req, with slow lanes, still loses and reorders nothing
    drain_percent = 10;
    for (int n = 0; n < 1500; n++) begin
      send($urandom_range(3), 1'b0, 4'd0, 1'b0);
    end
    wait_drained();

    // core reset in mid-traffic, then beats are dropped until a global descriptor
    drain_percent = 10;
    fork
      for (int n = 0; n < 40; n++) begin
        send($urandom_range(LANES - 1), 1'b0, 4'd0, 1'b0);
      end
      begin
        repeat (30) @(posedge clk);
        rst <= 1'b1;
        synced = 1'b0;
        repeat (4) @(posedge clk);
        for (int i = 0; i < LANES; i++) begin
          expected[i].delete();
          fifo_data[i].delete();
          fifo_count[i] = 0;
        end
        rst <= 1'b0;
      end
    join
    send(3 % LANES, 1'b1, 4'd1, 1'b0);
    send(0, 1'b1, 4'd0, 1'b0);
    for (int n = 0; n < 30; n++) begin
      send($urandom_range(3), 1'b0, 4'd0, 1'b0);
    end
    wait_drained();

    for (int i = 0; i < LANES; i++) begin
      if (expected[i].size() != 0) begin
        $error("lane %0d still expects %0d beats", i, expected[i].size());
        errors++;
      end
    end
    if (errors == 0) begin
      $display("tb_ingest PASS (LANES = %0d, %0d beats)", LANES, received);
    end else begin
      $error("tb_ingest FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
