// Row of 4:2 compressors reducing four vectors to a sum and a carry vector

module mac_compressor_4to2 #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  input  logic [WIDTH-1:0] in_d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] blend;
  logic [WIDTH-1:0] lateral;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign blend[i] = in_a[i] ^ in_b[i] ^ in_c[i] ^ in_d[i];
    assign sum[i] = blend[i] ^ lateral[i];
  end

  // The lateral carry depends only on the first three inputs, so it never ripples.
  // Carries out of the top bit are dropped, so the pair is exact modulo 2^WIDTH.
  // The carry is written as gates rather than a choice on blend: with an unknown blend (flops
  // without reset, from power-up) and equal arms a choice gives a value in simulation that
  // the gates do not keep, and the two descriptions would then differ in four-state runs.
  assign lateral[0] = 1'b0;
  assign carry[0] = 1'b0;
  for (genvar i = 0; i < WIDTH - 1; i++) begin : g_carry
    assign lateral[i+1] = (in_a[i] & in_b[i]) | (in_c[i] & (in_a[i] | in_b[i]));
    assign carry[i+1] = (blend[i] & lateral[i]) | (~blend[i] & in_d[i]);
  end

endmodule
