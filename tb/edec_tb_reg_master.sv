// Register-port master of the edec testbench
`timescale 1ns / 1ps

module edec_tb_reg_master
  import edec_tb_pkg::*;
(
  input  logic clk,
  output logic reg_req,
  output logic reg_write,
  output logic [7:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic reg_ack
);

  localparam int TIMEOUT_CYCLES = 64;

  bit busy;
  int latency;
  int accesses;

  initial begin
    busy = 0;
    latency = 0;
    accesses = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // One access: request and its fields held from a falling edge until reg_ack is seen high.
  // latency counts reference cycles from the request to the acknowledge.
  // Without align, the request starts at once: called at the falling edge where the previous
  // access saw its acknowledge, it keeps reg_req high into the next cycle as a new access.
  task automatic access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                        output bit done, input bit align = 1);
    while (busy)
      @(negedge clk);
    busy = 1;
    if (align)
      @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    latency = 0;
    done = 0;
    rdata = '0;
    while (!done && latency < TIMEOUT_CYCLES) begin
      @(negedge clk);
      latency++;
      if (reg_ack) begin
        rdata = reg_rdata;
        done = 1;
      end
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    accesses++;
    if (!done)
      fail($sformatf("register %s of 0x%02h got no reg_ack in %0d reference cycles",
                     write ? "write" : "read", addr, TIMEOUT_CYCLES));
    busy = 0;
  endtask

  task automatic write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    access(1, addr, data, unused, done);
  endtask

  task automatic read(logic [7:0] addr, output logic [31:0] data);
    bit done;
    access(0, addr, '0, data, done);
  endtask

  task automatic read_next(logic [7:0] addr, output logic [31:0] data);
    bit done;
    access(0, addr, '0, data, done, 0);
  endtask

  // A request raised while the reference domain is in reset is ignored; it is dropped after
  // the given number of cycles with no acknowledge expected.
  task automatic ignored_request(logic [7:0] addr, int cycles);
    while (busy)
      @(negedge clk);
    busy = 1;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    repeat (cycles) begin
      @(negedge clk);
      check_count++;
      if (reg_ack)
        fail("reg_ack while the reference domain is in reset");
    end
    reg_req = 1'b0;
    busy = 0;
  endtask

endmodule
