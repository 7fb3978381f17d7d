// Reset synchronizer, asynchronous assert and synchronous release
module edec_reset_sync #(
  parameter int unsigned COPIES = 1
) (
  input  logic              clk,
  input  logic              arst,
  input  logic              test_mode,
  input  logic              test_rst,
  output logic [COPIES-1:0] rst
);

  logic              first;
  logic [COPIES-1:0] last;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) begin
      first <= 1'b1;
    end else begin
      first <= 1'b0;
    end
  end

  // One last stage per port group, each placed at its own edge.
  always_ff @(posedge clk or posedge arst) begin
    if (arst) begin
      last <= '1;
    end else begin
      last <= {COPIES{first}};
    end
  end

  // In test mode every reset comes straight from the reset pin, so scan capture controls it.
  assign rst = test_mode ? {COPIES{test_rst}} : last;

endmodule
