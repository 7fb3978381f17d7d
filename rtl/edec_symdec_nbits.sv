// Extra-bit count of a hybrid integer token, as the code of the prefix slots
//
// The caller folds the config into three words: start = base + (1 << split_exponent),
// where base is min_symbol for an LZ77 length and 0 otherwise, in_token = msb + lsb
// and bias = split_exponent - in_token. A token below start is its own value (code 63),
// and any other count is held at 62.
module edec_symdec_nbits (
  input  logic [7:0]  token,
  input  logic [16:0] start,
  input  logic [4:0]  in_token,
  input  logic [4:0]  bias,
  output logic [5:0]  code
);

  logic [7:0] above;
  logic [8:0] count;

  assign above = token - start[7:0];
  assign count = {4'd0, bias} + {1'b0, above >> in_token};

  always_comb begin
    if ({9'd0, token} < start) begin
      code = 6'd63;
    end else if (count > 9'd62) begin
      code = 6'd62;
    end else begin
      code = count[5:0];
    end
  end

endmodule
