// Row of full adders reducing three vectors to a sum and a carry vector

module mac_compressor_3to2 #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign sum[i] = in_a[i] ^ in_b[i] ^ in_c[i];
  end

  // The carry out of the top bit is dropped, so the pair is exact modulo 2^WIDTH.
  assign carry[0] = 1'b0;
  for (genvar i = 0; i < WIDTH - 1; i++) begin : g_carry
    assign carry[i+1] = (in_a[i] & in_b[i]) | (in_c[i] & (in_a[i] | in_b[i]));
  end

endmodule
