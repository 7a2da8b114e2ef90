// Signed 10 x 11 sub-multiplier of the fracturable array. We recode x into five radix-4
// Booth digits, select five rows of the multiple of y, and reduce them to a registered sum
// and carry pair (S3). Each row is biased by 2^11 (its top bit inverted), so every row is
// nonnegative and the pair adds up exactly, without wrapping, to x * y + 698368. Bits of the
// pair that the row shape leaves at 0 are not registered.

module mac_submultiplier (
  input  logic        clk,
  input  logic [9:0]  x,
  input  logic [10:0] y,
  output logic [19:0] sum,
  output logic [19:0] carry
);

  logic [10:0] x_pad;
  logic [11:0] y_single;
  logic [11:0] y_double;
  logic [4:0]  neg;
  logic [4:0]  one;
  logic [4:0]  two;
  logic [11:0] multiple [5];
  logic [19:0] row [6];
  logic [19:0] low_sum;
  logic [19:0] low_carry;
  logic [19:0] high_sum;
  logic [19:0] high_carry;
  logic [19:0] pair_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] pair_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:5] carry_high;
  logic        carry_three;

  assign x_pad = {x, 1'b0};
  assign y_single = {y[10], y};
  assign y_double = {y, 1'b0};

  // Booth digits and row select
  for (genvar k = 0; k < 5; k++) begin : g_digit
    assign neg[k] = x_pad[2*k+2];
    assign one[k] = x_pad[2*k+1] ^ x_pad[2*k];
    assign two[k] = (x_pad[2*k+2] & ~x_pad[2*k+1] & ~x_pad[2*k]) | (~x_pad[2*k+2] & x_pad[2*k+1] & x_pad[2*k]);

    for (genvar j = 0; j < 12; j++) begin : g_select
      assign multiple[k][j] = ((one[k] & y_single[j]) | (two[k] & y_double[j])) ^ neg[k];
    end
  end

  // Biased rows, each carrying the negate bit of the row below in its free low bits
  assign row[0] = {8'b0, ~multiple[0][11], multiple[0][10:0]};
  for (genvar k = 1; k < 5; k++) begin : g_row
    assign row[k] = 20'({~multiple[k][11], multiple[k][10:0], 1'b0, neg[k-1]}) << (2 * k - 2);
  end
  assign row[5] = 20'(neg[4]) << 8;

  // First compression
  mac_compressor_3to2 #(.WIDTH(20)) u_low (
    .in_a  (row[0]),
    .in_b  (row[1]),
    .in_c  (row[2]),
    .sum   (low_sum),
    .carry (low_carry)
  );

  mac_compressor_3to2 #(.WIDTH(20)) u_high (
    .in_a  (row[3]),
    .in_b  (row[4]),
    .in_c  (row[5]),
    .sum   (high_sum),
    .carry (high_carry)
  );

  mac_compressor_4to2 #(.WIDTH(20)) u_pair (
    .in_a  (low_sum),
    .in_b  (low_carry),
    .in_c  (high_sum),
    .in_d  (high_carry),
    .sum   (pair_sum),
    .carry (pair_carry)
  );

  // S3 pair
  always_ff @(posedge clk) begin
    sum <= pair_sum;
    carry_high <= pair_carry[19:5];
    carry_three <= pair_carry[3];
  end

  assign carry = {carry_high, 1'b0, carry_three, 3'b0};

endmodule
