// Fracturable multiplier array (S3 to S5). Nine signed 10 x 11 sub-multipliers each reduce
// their own Booth rows to a biased sum and carry pair. In S4 two groups of four are summed
// into the 18 x 19 lanes (or kept apart as 9 x 9 lanes), and the two groups with the ninth
// sub-multiplier are shifted by mode into one pair for P, with one constant that removes
// every bias. S5 holds P and the lane products after the final adders.

module mac_multiplier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       s2_shape,
  input  logic [8:0][9:0]  s2_mult_x,
  input  logic [8:0][10:0] s2_mult_y,
  output logic [63:0]      s5_product,
  output logic [73:0]      s5_lanes
);

  // Shapes of the array (1 is the pair of 18 x 19 lanes)
  localparam logic [1:0] SHAPE_27 = 2'd0;
  localparam logic [1:0] SHAPE_9 = 2'd2;

  // Sub-multiplier order: 0 to 3 form the lower group (lane 0), 4 to 7 the upper group
  // (lane 1), 8 is used in the 27 x 27 shape only. Indices (i, j) name the 9-bit pieces
  // of A' and B in that shape: 00, 01, 10, 11, 02, 12, 21, 22, 20.

  // Bias of one pair, 2^11 for each of the five rows at radix 4
  localparam logic [63:0] SUB_BIAS = 64'd698368;
  localparam logic [63:0] GROUP_BIAS_WIDE = SUB_BIAS * 64'((1 << 18) + (1 << 10) + 1);
  localparam logic [63:0] GROUP_BIAS_NINE = SUB_BIAS * 64'((1 << 10) + 2);
  localparam logic [63:0] TOTAL_BIAS_27 = GROUP_BIAS_WIDE + (GROUP_BIAS_WIDE << 18) + (SUB_BIAS << 18);
  localparam logic [63:0] TOTAL_BIAS_18 = (GROUP_BIAS_WIDE << 1) + (SUB_BIAS << 18);
  localparam logic [63:0] TOTAL_BIAS_9 = (GROUP_BIAS_NINE << 1) + (SUB_BIAS << 18);
  localparam logic [63:0] PRODUCT_FIX_27 = 64'd0 - TOTAL_BIAS_27;
  localparam logic [63:0] PRODUCT_FIX_18 = 64'd0 - TOTAL_BIAS_18;
  localparam logic [63:0] PRODUCT_FIX_9 = 64'd0 - TOTAL_BIAS_9;
  localparam logic [63:0] LANE_FIX_18 = 64'd0 - GROUP_BIAS_WIDE;
  localparam logic [63:0] LANE_FIX_9 = 64'd0 - SUB_BIAS;

  logic              s3_wide;
  logic [1:0]        s3_nine;
  logic              s4_nine;
  logic [8:0][19:0]  sub_sum;
  logic [8:0][19:0]  sub_carry;

  // S3 sub-multipliers
  for (genvar m = 0; m < 9; m++) begin : g_sub
    mac_submultiplier u_sub (
      .clk   (clk),
      .x     (s2_mult_x[m]),
      .y     (s2_mult_y[m]),
      .sum   (sub_sum[m]),
      .carry (sub_carry[m])
    );
  end

  // Shape decoded into the selects of S4 and S5, with one copy of the 9 x 9 select for each
  // group to halve its fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_wide <= 1'b1;
      s3_nine <= 2'b0;
      s4_nine <= 1'b0;
    end else begin
      s3_wide <= s2_shape == SHAPE_27;
      s3_nine <= {2{s2_shape == SHAPE_9}};
      s4_nine <= s3_nine[0];
    end
  end

  // S4 group rows: weights 0, 9, 9 and 18, or 0 for the top member in the 9 x 9 shape
  logic [1:0][7:0][39:0] group_row;
  logic [1:0][39:0]      group_sum;
  logic [1:0][39:0]      group_carry;

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [39:0] half_sum [2];
    logic [39:0] half_carry [2];

    assign group_row[g][0] = 40'(sub_sum[4*g]);
    assign group_row[g][1] = 40'(sub_carry[4*g]);
    assign group_row[g][2] = 40'(sub_sum[4*g+1]) << 9;
    assign group_row[g][3] = 40'(sub_carry[4*g+1]) << 9;
    assign group_row[g][4] = 40'(sub_sum[4*g+2]) << 9;
    assign group_row[g][5] = 40'(sub_carry[4*g+2]) << 9;
    assign group_row[g][6] = s3_nine[g] ? 40'(sub_sum[4*g+3]) : 40'(sub_sum[4*g+3]) << 18;
    assign group_row[g][7] = s3_nine[g] ? 40'(sub_carry[4*g+3]) : 40'(sub_carry[4*g+3]) << 18;

    for (genvar h = 0; h < 2; h++) begin : g_half
      mac_compressor_4to2 #(.WIDTH(40)) u_half (
        .in_a  (group_row[g][4*h]),
        .in_b  (group_row[g][4*h+1]),
        .in_c  (group_row[g][4*h+2]),
        .in_d  (group_row[g][4*h+3]),
        .sum   (half_sum[h]),
        .carry (half_carry[h])
      );
    end

    mac_compressor_4to2 #(.WIDTH(40)) u_group (
      .in_a  (half_sum[0]),
      .in_b  (half_carry[0]),
      .in_c  (half_sum[1]),
      .in_d  (half_carry[1]),
      .sum   (group_sum[g]),
      .carry (group_carry[g])
    );
  end

  // S4 product: the upper group sits at weight 18 in the 27 x 27 shape and at 0 otherwise
  logic [55:0] upper_sum;
  logic [55:0] upper_carry;
  logic [55:0] product_fix;
  logic [55:0] groups_sum;
  logic [55:0] groups_carry;
  logic [55:0] corner_sum;
  logic [55:0] corner_carry;
  logic [55:0] product_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] product_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign upper_sum = s3_wide ? 56'(group_sum[1]) << 18 : 56'(group_sum[1]);
  assign upper_carry = s3_wide ? 56'(group_carry[1]) << 18 : 56'(group_carry[1]);

  always_comb begin
    if (s3_wide) begin
      product_fix = PRODUCT_FIX_27[55:0];
    end else if (s3_nine[0]) begin
      product_fix = PRODUCT_FIX_9[55:0];
    end else begin
      product_fix = PRODUCT_FIX_18[55:0];
    end
  end

  mac_compressor_4to2 #(.WIDTH(56)) u_groups (
    .in_a  (56'(group_sum[0])),
    .in_b  (56'(group_carry[0])),
    .in_c  (upper_sum),
    .in_d  (upper_carry),
    .sum   (groups_sum),
    .carry (groups_carry)
  );

  // The corner sub-multiplier has zero operands outside the 27 x 27 shape, and its bias
  // is then taken out by the constant.
  mac_compressor_3to2 #(.WIDTH(56)) u_corner (
    .in_a  (56'(sub_sum[8]) << 18),
    .in_b  (56'(sub_carry[8]) << 18),
    .in_c  (product_fix),
    .sum   (corner_sum),
    .carry (corner_carry)
  );

  mac_compressor_4to2 #(.WIDTH(56)) u_product (
    .in_a  (groups_sum),
    .in_b  (groups_carry),
    .in_c  (corner_sum),
    .in_d  (corner_carry),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // S4 lanes. An 18 x 19 lane is its group with the bias removed. Two 9 x 9 lanes share a
  // lane pair at bits 17:0 and 36:19, and bit 18 is 0 in both vectors so that no carry
  // crosses between them in the final adder.
  logic [1:0][36:0] lane_sum;
  logic [1:0][36:0] lane_carry;

  for (genvar g = 0; g < 2; g++) begin : g_lane
    logic [36:0] wide_sum;
    logic [36:0] wide_carry;
    logic [17:0] low_sum;
    logic [17:0] low_carry;
    logic [17:0] high_sum;
    logic [17:0] high_carry;

    mac_compressor_3to2 #(.WIDTH(37)) u_wide (
      .in_a  (group_sum[g][36:0]),
      .in_b  (group_carry[g][36:0]),
      .in_c  (LANE_FIX_18[36:0]),
      .sum   (wide_sum),
      .carry (wide_carry)
    );

    mac_compressor_3to2 #(.WIDTH(18)) u_low (
      .in_a  (sub_sum[4*g][17:0]),
      .in_b  (sub_carry[4*g][17:0]),
      .in_c  (LANE_FIX_9[17:0]),
      .sum   (low_sum),
      .carry (low_carry)
    );

    mac_compressor_3to2 #(.WIDTH(18)) u_high (
      .in_a  (sub_sum[4*g+3][17:0]),
      .in_b  (sub_carry[4*g+3][17:0]),
      .in_c  (LANE_FIX_9[17:0]),
      .sum   (high_sum),
      .carry (high_carry)
    );

    assign lane_sum[g] = s3_nine[g] ? {high_sum, 1'b0, low_sum} : wide_sum;
    assign lane_carry[g] = s3_nine[g] ? {high_carry, 1'b0, low_carry} : wide_carry;
  end

  // S4 pairs. Carry bits 3:0 of the product and 5, 3:0 of the lanes are 0 in every shape and
  // are not registered.
  logic [55:0]      s4_product_sum;
  logic [55:4]      s4_product_carry;
  logic [1:0][36:0] s4_lane_sum;
  logic [36:6]      s4_lane_carry_high [2];
  logic [1:0]       s4_lane_carry_four;

  always_ff @(posedge clk) begin
    s4_product_sum <= product_sum;
    s4_product_carry <= product_carry[55:4];
    s4_lane_sum <= lane_sum;
    s4_lane_carry_high[0] <= lane_carry[0][36:6];
    s4_lane_carry_high[1] <= lane_carry[1][36:6];
    s4_lane_carry_four[0] <= lane_carry[0][4];
    s4_lane_carry_four[1] <= lane_carry[1][4];
  end

  // S5 final adders
  logic [55:0] product;
  logic [36:0] lane_low;
  logic [36:0] lane_high;
  logic [73:0] lanes;
  logic [55:0] s5_product_bits;

  assign product = s4_product_sum + {s4_product_carry, 4'b0};
  assign lane_low = s4_lane_sum[0] + {s4_lane_carry_high[0], 1'b0, s4_lane_carry_four[0], 4'b0};
  assign lane_high = s4_lane_sum[1] + {s4_lane_carry_high[1], 1'b0, s4_lane_carry_four[1], 4'b0};

  // Lane products as the result register shows them
  assign lanes = s4_nine ? {2'b0, lane_high[36:19], lane_high[17:0], lane_low[36:19], lane_low[17:0]} : {lane_high, lane_low};

  always_ff @(posedge clk) begin
    s5_product_bits <= product;
    s5_lanes <= lanes;
  end

  assign s5_product = {{8{s5_product_bits[55]}}, s5_product_bits};

endmodule
