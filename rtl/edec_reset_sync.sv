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
  logic              second;
  logic [COPIES-1:0] last;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) begin
      first <= 1'b1;
      second <= 1'b1;
    end else begin
      first <= 1'b0;
      second <= first;
    end
  end

  // One copy per port group, each placed at its own edge. The copies hang off the second stage,
  // so that the first stage feeds nothing but the second and every copy releases in the same cycle.
  always_ff @(posedge clk or posedge arst) begin
    if (arst) begin
      last <= '1;
    end else begin
      last <= {COPIES{second}};
    end
  end

  // In test mode every reset comes straight from the reset pin, so scan capture controls it.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    edec_reset_mux u_reset_mux (
      .reset_functional(last[i]),
      .reset_test(test_rst),
      .select_test(test_mode),
      .reset(rst[i])
    );
  end

endmodule
