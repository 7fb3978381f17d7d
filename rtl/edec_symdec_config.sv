// Entropy code registers of one lane, written by the broadcast config bus
module edec_symdec_config (
  input  logic        clk,
  input  logic        rst,

  input  logic        bc_cfg_we,
  input  logic [5:0]  bc_cfg_addr,
  input  logic [15:0] bc_cfg_data,

  output logic [1:0]  size_select,
  output logic        use_prefix,
  output logic        lz77_enabled,
  output logic [4:0]  distance_cluster,
  output logic [15:0] min_symbol,
  output logic [15:0] min_length,
  output logic [11:0] length_config,

  input  logic [4:0]  read_cluster,
  output logic [11:0] read_config
);

  logic [11:0] cluster_config [32];

  // per-cluster hybrid integer configs
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 32; c++) begin
        cluster_config[c] <= 12'd0;
      end
    end else if (bc_cfg_we && !bc_cfg_addr[5]) begin
      cluster_config[bc_cfg_addr[4:0]] <= bc_cfg_data[11:0];
    end
  end

  assign read_config = cluster_config[read_cluster];

  // code-wide fields
  always_ff @(posedge clk) begin
    if (rst) begin
      size_select <= 2'd0;
      use_prefix <= 1'b0;
      lz77_enabled <= 1'b0;
      distance_cluster <= 5'd0;
      min_symbol <= 16'd0;
      min_length <= 16'd0;
      length_config <= 12'd0;
    end else if (bc_cfg_we) begin
      case (bc_cfg_addr)
        6'h20: begin
          size_select <= bc_cfg_data[1:0] - 2'd1;
          use_prefix <= bc_cfg_data[4];
          lz77_enabled <= bc_cfg_data[5];
          distance_cluster <= bc_cfg_data[12:8];
        end
        6'h21: min_symbol <= bc_cfg_data;
        6'h22: min_length <= bc_cfg_data;
        6'h23: length_config <= bc_cfg_data[11:0];
        default: ;
      endcase
    end
  end

endmodule
