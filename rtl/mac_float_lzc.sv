// Leading-zero count of the floating-point sum magnitude, as a tree of pairs
module mac_float_lzc (
  input  logic [53:0] value,
  output logic [5:0]  count,
  output logic        zero
);

  // Node i of a level covers a group of bits from the top of the padded value and holds
  // whether any of them is set and the number of zeros above its first set bit.
  logic [63:0] any_set;
  logic [5:0]  zeros [64];
  logic [63:0] next_set;
  logic [5:0]  next_zeros [64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      any_set[i] = (i < 54) ? value[53 - i] : 1'b0;
      zeros[i] = 6'd0;
      next_set[i] = 1'b0;
      next_zeros[i] = 6'd0;
    end
    for (int level = 1; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        next_set[i] = any_set[2 * i] | any_set[2 * i + 1];
        next_zeros[i] = any_set[2 * i] ? zeros[2 * i] : (zeros[2 * i + 1] | 6'(1 << (level - 1)));
      end
      any_set = next_set;
      zeros = next_zeros;
    end
  end

  assign count = zeros[0];
  assign zero = !any_set[0];

endmodule
