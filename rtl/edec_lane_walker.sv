// Tree walker
//
// The root node sits in flip-flops, so the root is compared in the cycle
// after the properties are registered, and every further node takes one
// tree memory read and one compare. The leaf is passed on combinationally
// in the cycle it appears, either from the root flops or from the memory.
module edec_lane_walker (
  input  logic         clk,
  input  logic         rst,
  input  logic         root_we,
  input  logic [33:0]  root_data,
  input  logic         start_next,
  input  logic         start,
  input  logic [314:0] properties,
  output logic         active,
  output logic         node_read,
  output logic         may_read,
  output logic         may_leaf,
  output logic [7:0]   node_addr,
  input  logic [33:0]  node_data,
  output logic         leaf_valid,
  output logic [29:0]  leaf_data,
  output logic         property_fault
);

  logic [33:0] root;
  logic        walking;
  logic        first_read;
  logic        first_leaf;
  logic        root_leaf;

  always_ff @(posedge clk) begin
    if (root_we) begin
      root <= root_data;
    end
  end

  // node in hand
  logic [33:0]        node;
  logic [3:0]         property_index;
  logic signed [20:0] split;
  logic signed [20:0] value;
  logic               greater;
  logic [7:0]         left;
  logic [7:0]         right;

  assign node = start ? root : node_data;
  assign active = start | walking;
  assign property_index = node[32:29];
  assign split = node[28:8];
  assign left = node[7:0];
  assign right = node[7:0] + 8'd1;

  always_comb begin
    value = '0;
    for (int i = 0; i < 15; i++) begin
      if (property_index == 4'(i)) begin
        value = properties[21*i +: 21];
      end
    end
  end

  assign greater = value > split;

  // decision or leaf
  always_comb begin
    leaf_valid = active & node[33];
    leaf_data = node[29:0];
    property_fault = active & ~node[33] & (property_index == 4'd15);
    node_read = active & ~node[33] & (property_index != 4'd15);
    node_addr = greater ? left : right;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
    end else begin
      walking <= node_read;
    end
  end

  // Registered supersets of node_read and leaf_valid for the memory clock gates. A start reads
  // the memory unless the root is a leaf, and every cycle of a walk after the first may read it
  // or find the leaf there.
  assign root_leaf = root_we ? root_data[33] : root[33];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_read <= 1'b0;
      first_leaf <= 1'b0;
    end else begin
      first_read <= start_next & ~root_leaf;
      first_leaf <= start_next & root_leaf;
    end
  end

  assign may_read = first_read | walking;
  assign may_leaf = first_leaf | walking;

endmodule
