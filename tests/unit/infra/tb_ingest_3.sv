// The ingest testbench with three lanes
`timescale 1ns / 1ps

module tb_ingest_3;

  tb_ingest #(
    .LANES(3)
  ) bench ();

endmodule
