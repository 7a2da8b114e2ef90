// Floating-point back end of one block: a x b + t in FP32 and a0 x b0 + a1 x b1 + t in FP16
// and BF16, with an fp32 result. Signs, exponents and special cases are decoded from the
// operand in S3 and turned into shift bounds by S5, beside the multiplier. S6 holds the
// products and t aligned into a 52-bit window with their sticky bits, S7 the magnitude of
// their signed sum with its leading-zero count, and the result is normalized, rounded and
// packed from S7 for the accumulator to load on the next edge.
module mac_float (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s2_fp,
  input  logic        s2_en,
  input  logic [1:0]  s2_fmt,
  input  logic        s2_casc_en,
  input  logic [95:0] s2_operand,
  input  logic [47:0] s5_prod_fp32,
  input  logic [21:0] s5_prod0,
  input  logic [21:0] s5_prod1,
  input  logic [63:0] chain_in,
  output logic        fp_write,
  output logic [63:0] fp_value,
  output logic        fp_result,
  output logic [31:0] fp_r
);

  localparam logic [1:0] FMT_FP32 = 2'd0;
  localparam logic [1:0] FMT_FP16 = 2'd1;
  localparam logic [1:0] FMT_BF16 = 2'd2;

  // Exponents are kept as U = T + 252, where T is the top of a term's field (x + F).
  // A product has U = ea + eb (ea + eb + 224 in FP16) and t has U = et + 126. The S5
  // limits hold U - 126 of the products, which compares directly with the exponent of t.

  // S3 operand fields
  logic        fp16;
  logic [31:0] field_a;
  logic [31:0] field_b;
  logic [15:0] field_a1;
  logic [15:0] field_b1;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_a1;
  logic [7:0]  exp_b1;
  logic        max_a;
  logic        max_b;
  logic        max_a1;
  logic        max_b1;
  logic        frac_a;
  logic        frac_b;
  logic        frac_a1;
  logic        frac_b1;

  assign fp16 = s2_fmt == FMT_FP16;

  always_comb begin
    field_a = s2_operand[31:0];
    field_b = s2_operand[63:32];
    field_a1 = 16'b0;
    field_b1 = 16'b0;
    exp_a = field_a[30:23];
    exp_b = field_b[30:23];
    exp_a1 = 8'b0;
    exp_b1 = 8'b0;
    frac_a = |field_a[22:0];
    frac_b = |field_b[22:0];
    frac_a1 = 1'b0;
    frac_b1 = 1'b0;
    max_a = &exp_a;
    max_b = &exp_b;
    max_a1 = 1'b0;
    max_b1 = 1'b0;
    if (s2_fmt != FMT_FP32) begin
      field_a = {s2_operand[15], 15'b0, s2_operand[15:0]};
      field_b = {s2_operand[31], 15'b0, s2_operand[31:16]};
      field_a1 = s2_operand[47:32];
      field_b1 = s2_operand[63:48];
      if (fp16) begin
        exp_a = {3'b0, field_a[14:10]};
        exp_b = {3'b0, field_b[14:10]};
        exp_a1 = {3'b0, field_a1[14:10]};
        exp_b1 = {3'b0, field_b1[14:10]};
        frac_a = |field_a[9:0];
        frac_b = |field_b[9:0];
        frac_a1 = |field_a1[9:0];
        frac_b1 = |field_b1[9:0];
        max_a = &field_a[14:10];
        max_b = &field_b[14:10];
        max_a1 = &field_a1[14:10];
        max_b1 = &field_b1[14:10];
      end else begin
        exp_a = field_a[14:7];
        exp_b = field_b[14:7];
        exp_a1 = field_a1[14:7];
        exp_b1 = field_b1[14:7];
        frac_a = |field_a[6:0];
        frac_b = |field_b[6:0];
        frac_a1 = |field_a1[6:0];
        frac_b1 = |field_b1[6:0];
        max_a = &field_a[14:7];
        max_b = &field_b[14:7];
        max_a1 = &field_a1[14:7];
        max_b1 = &field_b1[14:7];
      end
    end
  end

  // S3 product classes
  logic       zero_a;
  logic       zero_b;
  logic       zero_a1;
  logic       zero_b1;
  logic       inf_a;
  logic       inf_b;
  logic       inf_a1;
  logic       inf_b1;
  logic       nan_in0;
  logic       nan_in1;
  logic       inf_p0;
  logic       inf_p1;
  logic       sign_p0;
  logic       sign_p1;
  logic [8:0] exp_sum0;
  logic [8:0] exp_sum1;
  logic [8:0] exp_offset;

  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_a1 = exp_a1 == 8'd0;
  assign zero_b1 = exp_b1 == 8'd0;
  assign inf_a = max_a & !frac_a;
  assign inf_b = max_b & !frac_b;
  assign inf_a1 = max_a1 & !frac_a1;
  assign inf_b1 = max_b1 & !frac_b1;
  assign nan_in0 = (max_a & frac_a) | (max_b & frac_b) | (inf_a & zero_b) | (inf_b & zero_a);
  assign nan_in1 = (max_a1 & frac_a1) | (max_b1 & frac_b1) | (inf_a1 & zero_b1) | (inf_b1 & zero_a1);
  assign inf_p0 = (inf_a | inf_b) & !zero_a & !zero_b;
  assign inf_p1 = (inf_a1 | inf_b1) & !zero_a1 & !zero_b1;
  assign sign_p0 = field_a[31] ^ field_b[31];
  assign sign_p1 = field_a1[15] ^ field_b1[15];
  assign exp_offset = fp16 ? 9'd224 : 9'd0;
  assign exp_sum0 = exp_a + exp_b + exp_offset;
  assign exp_sum1 = exp_a1 + exp_b1 + exp_offset;

  // S3 and S4 registers
  logic        s3_valid;
  logic        s3_en;
  logic [1:0]  s3_fmt;
  logic        s3_casc_en;
  logic [31:0] s3_addend;
  logic        s3_present0;
  logic        s3_present1;
  logic        s3_sign0;
  logic        s3_sign1;
  logic [8:0]  s3_exp0;
  logic [8:0]  s3_exp1;
  logic        s3_nan;
  logic        s3_pos_inf;
  logic        s3_neg_inf;
  logic        s4_valid;
  logic        s4_en;
  logic [1:0]  s4_fmt;
  logic        s4_casc_en;
  logic [31:0] s4_addend;
  logic        s4_present0;
  logic        s4_present1;
  logic        s4_sign0;
  logic        s4_sign1;
  logic [8:0]  s4_exp0;
  logic [8:0]  s4_exp1;
  logic        s4_nan;
  logic        s4_pos_inf;
  logic        s4_neg_inf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_en <= 1'b0;
      s4_valid <= 1'b0;
      s4_en <= 1'b0;
    end else begin
      s3_valid <= s2_fp;
      s3_en <= s2_fp & s2_en;
      s4_valid <= s3_valid;
      s4_en <= s3_en;
    end
  end

  // A disabled block takes no term, so its result is +0 and no special case fires.
  always_ff @(posedge clk) begin
    s3_fmt <= s2_fmt;
    s3_casc_en <= s2_casc_en;
    s3_addend <= s2_operand[95:64];
    s3_present0 <= s2_en & !zero_a & !zero_b;
    s3_present1 <= s2_en & (s2_fmt != FMT_FP32) & !zero_a1 & !zero_b1;
    s3_sign0 <= sign_p0;
    s3_sign1 <= sign_p1;
    s3_exp0 <= exp_sum0;
    s3_exp1 <= exp_sum1;
    s3_nan <= s2_en & (nan_in0 | nan_in1);
    s3_pos_inf <= s2_en & ((inf_p0 & !sign_p0) | (inf_p1 & !sign_p1));
    s3_neg_inf <= s2_en & ((inf_p0 & sign_p0) | (inf_p1 & sign_p1));
    s4_fmt <= s3_fmt;
    s4_casc_en <= s3_casc_en;
    s4_addend <= s3_addend;
    s4_present0 <= s3_present0;
    s4_present1 <= s3_present1;
    s4_sign0 <= s3_sign0;
    s4_sign1 <= s3_sign1;
    s4_exp0 <= s3_exp0;
    s4_exp1 <= s3_exp1;
    s4_nan <= s3_nan;
    s4_pos_inf <= s3_pos_inf;
    s4_neg_inf <= s3_neg_inf;
  end

  // S5 product bounds
  logic       first_larger;
  logic [8:0] exp_products;
  logic [8:0] gap0;
  logic [8:0] gap1;
  logic [5:0] shift0_pre;
  logic [5:0] shift1_pre;

  assign first_larger = !s4_present1 | (s4_present0 & (s4_exp0 >= s4_exp1));
  assign exp_products = first_larger ? s4_exp0 : s4_exp1;
  assign gap0 = exp_products - s4_exp0;
  assign gap1 = exp_products - s4_exp1;
  assign shift0_pre = (gap0 > 9'd63) ? 6'd63 : gap0[5:0];
  assign shift1_pre = (gap1 > 9'd63) ? 6'd63 : gap1[5:0];

  // S5 registers
  logic              s5_valid;
  logic              s5_en;
  logic              s5_fp16;
  logic              s5_bf16;
  logic              s5_casc_en;
  logic              s5_pass;
  logic [31:0]       s5_addend;
  logic              s5_present0;
  logic              s5_present1;
  logic              s5_sign0;
  logic              s5_sign1;
  logic signed [9:0] s5_limit;
  logic signed [9:0] s5_limit0;
  logic signed [9:0] s5_limit1;
  logic [5:0]        s5_shift0_pre;
  logic [5:0]        s5_shift1_pre;
  logic              s5_nan;
  logic              s5_pos_inf;
  logic              s5_neg_inf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_en <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_en <= s4_en;
    end
  end

  always_ff @(posedge clk) begin
    s5_fp16 <= s4_fmt == FMT_FP16;
    s5_bf16 <= s4_fmt == FMT_BF16;
    s5_casc_en <= s4_casc_en;
    s5_pass <= s4_casc_en & !s4_en;
    s5_addend <= s4_addend;
    s5_present0 <= s4_present0;
    s5_present1 <= s4_present1;
    s5_sign0 <= s4_sign0;
    s5_sign1 <= s4_sign1;
    s5_limit <= (s4_present0 | s4_present1) ? $signed({1'b0, exp_products}) - 10'sd126 : -10'sd256;
    s5_limit0 <= $signed({1'b0, s4_exp0}) - 10'sd126;
    s5_limit1 <= $signed({1'b0, s4_exp1}) - 10'sd126;
    s5_shift0_pre <= shift0_pre;
    s5_shift1_pre <= shift1_pre;
    s5_nan <= s4_nan;
    s5_pos_inf <= s4_pos_inf;
    s5_neg_inf <= s4_neg_inf;
  end

  // S6 addend t
  logic [31:0] addend;
  logic [7:0]  exp_t;
  logic        max_t;
  logic        frac_t;
  logic        present_t;

  assign addend = s5_casc_en ? chain_in[31:0] : s5_addend;
  assign exp_t = addend[30:23];
  assign max_t = &exp_t;
  assign frac_t = |addend[22:0];
  assign present_t = s5_en & (exp_t != 8'd0) & !max_t;

  // S6 shift amounts
  // The differences to t are formed at once, so that no shift amount waits for the
  // comparison. Without products the bound is -256, below every exponent of t.
  logic signed [10:0] under_products;
  logic signed [10:0] over_product0;
  logic signed [10:0] over_product1;
  logic               t_leads;
  logic [5:0]         shift0;
  logic [5:0]         shift1;
  logic [5:0]         shift_t;
  logic signed [9:0]  exp_top;

  assign under_products = $signed({s5_limit[9], s5_limit}) - $signed({3'b0, exp_t});
  assign over_product0 = $signed({3'b0, exp_t}) - $signed({s5_limit0[9], s5_limit0});
  assign over_product1 = $signed({3'b0, exp_t}) - $signed({s5_limit1[9], s5_limit1});
  assign t_leads = present_t & under_products[10];

  always_comb begin
    shift0 = s5_shift0_pre;
    shift1 = s5_shift1_pre;
    exp_top = s5_limit;
    if (t_leads) begin
      shift0 = (over_product0 > 11'sd63) ? 6'd63 : over_product0[5:0];
      shift1 = (over_product1 > 11'sd63) ? 6'd63 : over_product1[5:0];
      exp_top = $signed({2'b0, exp_t});
    end
    shift_t = under_products[5:0];
    if (under_products[10]) begin
      shift_t = 6'd0;
    end else if (under_products > 11'sd63) begin
      shift_t = 6'd63;
    end
  end

  // S6 fields in the window
  logic [47:0] field0;
  logic [21:0] field1;
  logic [51:0] window0;
  logic [51:0] window1;
  logic [51:0] window_t;
  logic [51:0] jammed0;
  logic [51:0] jammed1;
  logic [51:0] jammed_t;

  always_comb begin
    field0 = s5_prod_fp32;
    field1 = s5_prod1;
    if (s5_fp16) begin
      field0 = {s5_prod0, 26'b0};
    end else if (s5_bf16) begin
      field0 = {s5_prod0[15:0], 32'b0};
      field1 = {s5_prod1[15:0], 6'b0};
    end
  end

  assign window0 = {field0, 4'b0};
  assign window1 = {field1, 30'b0};
  assign window_t = {1'b1, addend[22:0], 28'b0};

  mac_float_align u_align0 (
    .present (s5_present0),
    .value   (window0),
    .shift   (shift0),
    .jammed  (jammed0)
  );

  mac_float_align u_align1 (
    .present (s5_present1),
    .value   (window1),
    .shift   (shift1),
    .jammed  (jammed1)
  );

  mac_float_align u_align_t (
    .present (present_t),
    .value   (window_t),
    .shift   (shift_t),
    .jammed  (jammed_t)
  );

  // S6 registers
  // A disabled block with the chain enabled passes chain_in[51:0] through the second
  // product term, the only nonzero term then, so its magnitude comes out of the sum
  // unchanged whatever the signs. The top 12 bits go alongside.
  // s6_exp_top is the exponent field of t at the top of the window plus 2, so the biased
  // result exponent is s6_exp_top minus the leading zeros of the 54-bit magnitude.
  logic              s6_valid;
  logic              s6_en;
  logic [51:0]       s6_term0;
  logic [51:0]       s6_term1;
  logic [51:0]       s6_term_t;
  logic              s6_sign0;
  logic              s6_negate1;
  logic              s6_negate_t;
  logic signed [9:0] s6_exp_top;
  logic              s6_nan;
  logic              s6_inf;
  logic              s6_inf_sign;
  logic [11:0]       s6_chain_high;
  logic              nan_all;
  logic              pos_inf_all;
  logic              neg_inf_all;
  logic              negate1;
  logic              negate_t;

  assign negate1 = s5_present1 & (s5_sign1 ^ s5_sign0);
  assign negate_t = present_t & (addend[31] ^ s5_sign0);
  assign nan_all = s5_nan | (s5_en & max_t & frac_t);
  assign pos_inf_all = s5_pos_inf | (s5_en & max_t & !frac_t & !addend[31]);
  assign neg_inf_all = s5_neg_inf | (s5_en & max_t & !frac_t & addend[31]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_en <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_en <= s5_en;
    end
  end

  always_ff @(posedge clk) begin
    s6_term0 <= jammed0;
    s6_term1 <= {52{negate1}} ^ (jammed1 | (s5_pass ? chain_in[51:0] : 52'b0));
    s6_term_t <= {52{negate_t}} ^ jammed_t;
    s6_sign0 <= s5_sign0;
    s6_negate1 <= negate1;
    s6_negate_t <= negate_t;
    s6_exp_top <= exp_top + 10'sd2;
    s6_nan <= nan_all | (pos_inf_all & neg_inf_all);
    s6_inf <= pos_inf_all | neg_inf_all;
    s6_inf_sign <= neg_inf_all;
    s6_chain_high <= s5_pass ? chain_in[63:52] : 12'b0;
  end

  // S7 signed sum
  // The sum is taken relative to the sign of the first product, so at most two terms are
  // negated. With P the sum without its final +1, a negative sum P + 1 has the magnitude
  // ~P, so both candidates get their own leading-zero count and no incrementer is needed.
  logic        any_negated;
  logic [54:0] addend0;
  logic [54:0] addend1;
  logic [54:0] addend_t;
  logic [54:0] half_sum;
  logic [53:0] majority;
  logic [54:0] carries;
  logic [53:0] partial;
  logic [54:0] sum;
  logic        negative;
  logic [53:0] magnitude;
  logic [5:0]  zeros_positive;
  logic [5:0]  zeros_negative;
  logic        zero_positive;
  logic        zero_negative;
  logic [5:0]  leading_zeros;
  logic        sum_zero;

  assign any_negated = s6_negate1 | s6_negate_t;
  assign addend0 = {3'b0, s6_term0};
  assign addend1 = {{3{s6_negate1}}, s6_term1};
  assign addend_t = {{3{s6_negate_t}}, s6_term_t};
  assign half_sum = addend0 ^ addend1 ^ addend_t;
  assign majority = (addend0[53:0] & addend1[53:0]) | (addend0[53:0] & addend_t[53:0]) | (addend1[53:0] & addend_t[53:0]);
  assign carries = {majority, s6_negate1 & s6_negate_t};
  assign partial = half_sum[53:0] + carries[53:0];
  assign sum = half_sum + carries + {54'b0, any_negated};
  assign negative = sum[54];
  assign magnitude = negative ? ~partial : sum[53:0];

  mac_float_lzc u_lzc_positive (
    .value (sum[53:0]),
    .count (zeros_positive),
    .zero  (zero_positive)
  );

  mac_float_lzc u_lzc_negative (
    .value (~partial),
    .count (zeros_negative),
    .zero  (zero_negative)
  );

  assign leading_zeros = negative ? zeros_negative : zeros_positive;
  assign sum_zero = negative ? zero_negative : zero_positive;

  // S7 registers
  // A disabled block passes the chain value on in the magnitude and exponent registers.
  logic              s7_valid;
  logic              s7_en;
  logic [53:0]       s7_magnitude;
  logic [5:0]        s7_leading_zeros;
  logic              s7_zero;
  logic              s7_sign;
  logic signed [9:0] s7_exp_top;
  logic              s7_nan;
  logic              s7_inf;
  logic              s7_inf_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_en <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_en <= s6_en;
    end
  end

  always_ff @(posedge clk) begin
    s7_magnitude <= {s6_en ? magnitude[53:52] : s6_chain_high[1:0], magnitude[51:0]};
    s7_leading_zeros <= leading_zeros;
    s7_zero <= sum_zero;
    s7_sign <= s6_sign0 ^ negative;
    s7_exp_top <= s6_en ? s6_exp_top : s6_chain_high[11:2];
    s7_nan <= s6_nan;
    s7_inf <= s6_inf;
    s7_inf_sign <= s6_inf_sign;
  end

  // Normalize and round
  logic [24:0]       normalized;
  logic [23:0]       kept;
  logic              guard;
  logic              sticky;
  logic [28:0]       sticky_mask;
  logic              round_up;
  logic [22:0]       fraction;
  logic              carry;
  logic signed [9:0] exponent;
  logic [7:0]        exponent_up;
  logic [7:0]        exponent_field;
  logic              overflow;
  logic              underflow;
  logic [31:0]       result;

  // Only the kept bits and the guard bit are shifted. The sticky bit is taken from the
  // magnitude under a mask of the bits that land below the guard bit, so it does not wait
  // for the normalizing shift.
  assign normalized = 25'((s7_magnitude << s7_leading_zeros) >> 29);
  assign sticky_mask = 29'h1FFF_FFFF >> s7_leading_zeros;
  assign kept = normalized[24:1];
  assign guard = normalized[0];
  assign sticky = |(s7_magnitude[28:0] & sticky_mask);
  assign round_up = guard & (sticky | kept[0]);
  assign fraction = kept[22:0] + {22'b0, round_up};
  assign carry = round_up & (&kept);
  assign exponent = s7_exp_top - $signed({4'b0, s7_leading_zeros});
  assign exponent_up = exponent[7:0] + 8'd1;
  assign exponent_field = carry ? exponent_up : exponent[7:0];
  assign overflow = carry ? (exponent >= 10'sd254) : (exponent >= 10'sd255);
  assign underflow = carry ? (exponent <= -10'sd1) : (exponent <= 10'sd0);

  // Result
  always_comb begin
    result = {s7_sign, exponent_field, fraction};
    if (s7_nan) begin
      result = 32'h7FC0_0000;
    end else if (s7_inf) begin
      result = {s7_inf_sign, 8'hFF, 23'b0};
    end else if (!s7_en | s7_zero | underflow) begin
      result = 32'b0;
    end else if (overflow) begin
      result = {s7_sign, 8'hFF, 23'b0};
    end
  end

  assign fp_write = s7_valid;
  assign fp_result = s7_valid & s7_en;
  assign fp_r = result;
  assign fp_value = s7_en ? {32'b0, result} : {s7_exp_top, s7_magnitude};

endmodule
