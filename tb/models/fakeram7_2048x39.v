// Simulation model of fakeram7_2048x39: writes replace the word, a read returns the old word
module fakeram7_2048x39
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 39;
   parameter WORD_DEPTH = 2048;
   parameter ADDR_WIDTH = 11;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg    [BITS-1:0]       mem [0:WORD_DEPTH-1];

   integer j;

   always @(posedge clk) begin
      if (ce_in === 1'b1) begin
         if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
            // unknown address or write enable spoils the whole array
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
         end else begin
            if (we_in)
               mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
         end
      end else begin
         // data is not held between reads
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
