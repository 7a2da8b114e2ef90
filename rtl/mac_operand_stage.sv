// Operand side of one block (S1 and S2). S1 registers the operand, the decoded coefficient
// select, the configuration and the drain history of the operand. Between S1 and S2 the
// coefficient is substituted and pre-added, and S2 holds the narrowed operand pieces for the
// nine sub-multipliers, zero for a disabled block, with the controls that travel down the
// pipeline.

module mac_operand_stage #(
  parameter int COEF_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic [9:0]       cfg,
  input  logic             coef_we,
  input  logic [3:0]       coef_addr,
  input  logic [26:0]      coef_data,
  input  logic [95:0]      op_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       op_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]       s2_shape,
  output logic [8:0][9:0]  s2_mult_x,
  output logic [8:0][10:0] s2_mult_y,
  output logic             s2_fp,
  output logic             s2_en,
  output logic [1:0]       s2_fmt,
  output logic             s2_casc_en,
  output logic [95:0]      s2_operand,
  output logic             s2_int_write,
  output logic             s2_int_result,
  output logic             s2_acc_add,
  output logic             s2_lane_sel
);

  localparam logic [2:0] MODE_M27 = 3'd0;
  localparam logic [2:0] MODE_M18 = 3'd1;
  localparam logic [2:0] MODE_M9 = 3'd2;
  localparam logic [2:0] MODE_FP32 = 3'd3;
  localparam logic [2:0] MODE_FP16 = 3'd4;
  localparam logic [2:0] MODE_BF16 = 3'd5;

  localparam logic [1:0] SHAPE_27 = 2'd0;
  localparam logic [1:0] SHAPE_18 = 2'd1;
  localparam logic [1:0] SHAPE_9 = 2'd2;

  // Coefficient bank
  logic [26:0] coef_bank [COEF_DEPTH];
  logic [26:0] coef_read;

  for (genvar e = 0; e < COEF_DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!cfg_rst_n) begin
        coef_bank[e] <= 27'b0;
      end else if (coef_we && coef_addr == 4'(e)) begin
        coef_bank[e] <= coef_data;
      end
    end
  end

  // The bank is read after S1. The top writes an entry one edge after the AHB data phase
  // ends, so an operand sampled on that ending edge already reads the new value here.
  logic [COEF_DEPTH-1:0] coef_select;
  logic [COEF_DEPTH-1:0] s1_coef_select;
  logic                  s1_coef_use;

  always_comb begin
    for (int e = 0; e < COEF_DEPTH; e++) begin
      coef_select[e] = op_ctrl[4] && op_ctrl[3:0] == 4'(e);
    end
  end

  always_comb begin
    coef_read = 27'b0;
    for (int e = 0; e < COEF_DEPTH; e++) begin
      coef_read = coef_read | (coef_bank[e] & {27{s1_coef_select[e]}});
    end
  end

  // Drain history. An operand is fresh after a disabled or discarded operand or one of
  // another mode, and the first two integer operands after a floating-point one are
  // discarded.
  logic [95:0] s1_operand;
  logic        s1_valid;
  logic [9:0]  s1_cfg;
  logic        s1_acc_load;
  logic        s1_preadd_sub;
  logic        s1_fresh;
  logic        s1_discard;
  logic        s1_fp;
  logic        cfg_fp;
  logic        fresh_next;
  logic        discard_next;

  assign cfg_fp = cfg[3:1] >= MODE_FP32;
  assign s1_fp = s1_cfg[3:1] >= MODE_FP32;
  assign fresh_next = !s1_valid || !s1_cfg[0] || s1_discard || s1_cfg[3:1] != cfg[3:1];
  assign discard_next = !cfg_fp && ((s1_valid && s1_fp) || s2_fp);

  // S1 registers
  always_ff @(posedge clk) begin
    s1_operand <= op_data;
    s1_coef_select <= coef_select;
    s1_coef_use <= op_ctrl[4];
  end

  // Coefficient substitution
  logic [95:0] op_substituted;

  always_comb begin
    op_substituted = s1_operand;
    if (s1_coef_use) begin
      case (s1_cfg[3:1])
        MODE_M27: begin
          op_substituted[26:0] = coef_read;
        end
        MODE_M18: begin
          op_substituted[17:0] = coef_read[17:0];
          op_substituted[54:37] = coef_read[17:0];
        end
        MODE_M9: begin
          op_substituted[8:0] = coef_read[8:0];
          op_substituted[26:18] = coef_read[8:0];
          op_substituted[44:36] = coef_read[8:0];
          op_substituted[62:54] = coef_read[8:0];
        end
        MODE_FP32: begin
          op_substituted[31:0] = {coef_read, 5'b0};
        end
        default: begin
          op_substituted[15:0] = coef_read[15:0];
          op_substituted[47:32] = coef_read[15:0];
        end
      endcase
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_cfg <= 10'b0;
      s1_acc_load <= 1'b0;
      s1_preadd_sub <= 1'b0;
      s1_fresh <= 1'b0;
      s1_discard <= 1'b0;
    end else begin
      s1_valid <= 1'b1;
      s1_cfg <= cfg;
      s1_acc_load <= op_ctrl[5];
      s1_preadd_sub <= op_ctrl[6];
      s1_fresh <= fresh_next;
      s1_discard <= discard_next;
    end
  end

  // S1 configuration fields
  logic       en;
  logic [2:0] mode;
  logic       sign_a;
  logic       sign_b;
  logic       preadd_on;
  logic [1:0] shape;

  assign en = s1_cfg[0];
  assign mode = s1_cfg[3:1];
  assign sign_a = s1_cfg[4] && !s1_fp;
  assign sign_b = s1_cfg[5] && !s1_fp;
  assign preadd_on = s1_cfg[6] && mode == MODE_M27;

  always_comb begin
    case (mode)
      MODE_M18: shape = SHAPE_18;
      MODE_M9: shape = SHAPE_9;
      MODE_FP16: shape = SHAPE_18;
      MODE_BF16: shape = SHAPE_18;
      default: shape = SHAPE_27;
    endcase
  end

  // Significands with the hidden bit, zero for a zero exponent field
  logic [23:0] fp32_a;
  logic [23:0] fp32_b;
  logic [3:0][10:0] half_significand;
  logic [3:0][7:0]  brain_significand;

  assign fp32_a = (op_substituted[30:23] == 8'b0) ? 24'b0 : {1'b1, op_substituted[22:0]};
  assign fp32_b = (op_substituted[62:55] == 8'b0) ? 24'b0 : {1'b1, op_substituted[54:32]};

  for (genvar h = 0; h < 4; h++) begin : g_half
    assign half_significand[h] = (op_substituted[16*h+14:16*h+10] == 5'b0) ? 11'b0 : {1'b1, op_substituted[16*h+9:16*h]};
    assign brain_significand[h] = (op_substituted[16*h+14:16*h+7] == 8'b0) ? 8'b0 : {1'b1, op_substituted[16*h+6:16*h]};
  end

  // 27 x 27 operands, 28 bits signed. With the pre-adder A and D are narrowed to 26 bits
  // and the sum keeps its carry, so A' covers -2^26 to 2^27 - 2.
  logic [27:0] narrow_a;
  logic [27:0] narrow_d;
  logic [27:0] preadd_sum;
  logic [27:0] wide_a;
  logic [27:0] wide_b;

  assign narrow_a = {{2{sign_a & op_substituted[25]}}, op_substituted[25:0]};
  assign narrow_d = {{2{sign_a & op_substituted[79]}}, op_substituted[79:54]};
  mac_prefix_adder #(.WIDTH(28)) u_preadder (
    .in_a     (narrow_a),
    .in_b     (narrow_d ^ {28{s1_preadd_sub}}),
    .carry_in (s1_preadd_sub),
    .sum      (preadd_sum)
  );

  always_comb begin
    if (mode == MODE_FP32) begin
      wide_a = {4'b0, fp32_a};
      wide_b = {4'b0, fp32_b};
    end else begin
      wide_a = preadd_on ? preadd_sum : {sign_a & op_substituted[26], op_substituted[26:0]};
      wide_b = {sign_b & op_substituted[53], op_substituted[53:27]};
    end
  end

  // 18 x 19 lane operands, 19 and 20 bits signed
  logic [1:0][18:0] lane_a;
  logic [1:0][19:0] lane_b;

  always_comb begin
    case (mode)
      MODE_FP16: begin
        lane_a[0] = {8'b0, half_significand[0]};
        lane_b[0] = {9'b0, half_significand[1]};
        lane_a[1] = {8'b0, half_significand[2]};
        lane_b[1] = {9'b0, half_significand[3]};
      end
      MODE_BF16: begin
        lane_a[0] = {11'b0, brain_significand[0]};
        lane_b[0] = {12'b0, brain_significand[1]};
        lane_a[1] = {11'b0, brain_significand[2]};
        lane_b[1] = {12'b0, brain_significand[3]};
      end
      default: begin
        lane_a[0] = {sign_a & op_substituted[17], op_substituted[17:0]};
        lane_b[0] = {sign_b & op_substituted[36], op_substituted[36:18]};
        lane_a[1] = {sign_a & op_substituted[54], op_substituted[54:37]};
        lane_b[1] = {sign_b & op_substituted[73], op_substituted[73:55]};
      end
    endcase
  end

  // 9 x 9 lane operands, 10 and 11 bits signed
  logic [3:0][9:0]  nine_a;
  logic [3:0][10:0] nine_b;

  for (genvar i = 0; i < 4; i++) begin : g_nine
    assign nine_a[i] = {sign_a & op_substituted[18*i+8], op_substituted[18*i+8:18*i]};
    assign nine_b[i] = {{2{sign_b & op_substituted[18*i+17]}}, op_substituted[18*i+17:18*i+9]};
  end

  // Pieces: low pieces are 9 bits unsigned, top pieces carry the sign
  logic [2:0][9:0]  wide_x;
  logic [2:0][10:0] wide_y;
  logic [1:0][9:0]  lane_x_low;
  logic [1:0][9:0]  lane_x_high;
  logic [1:0][10:0] lane_y_low;
  logic [1:0][10:0] lane_y_high;

  assign wide_x[0] = {1'b0, wide_a[8:0]};
  assign wide_x[1] = {1'b0, wide_a[17:9]};
  assign wide_x[2] = wide_a[27:18];
  assign wide_y[0] = {2'b0, wide_b[8:0]};
  assign wide_y[1] = {2'b0, wide_b[17:9]};
  assign wide_y[2] = {wide_b[27], wide_b[27:18]};

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_x_low[l] = {1'b0, lane_a[l][8:0]};
    assign lane_x_high[l] = lane_a[l][18:9];
    assign lane_y_low[l] = {2'b0, lane_b[l][8:0]};
    assign lane_y_high[l] = lane_b[l][19:9];
  end

  // Sub-multiplier operands by shape, in the order 00, 01, 10, 11, 02, 12, 21, 22, 20
  logic [8:0][9:0]  mult_x;
  logic [8:0][10:0] mult_y;

  always_comb begin
    mult_x = '0;
    mult_y = '0;
    if (en) begin
      case (shape)
        SHAPE_18: begin
          mult_x[0] = lane_x_low[0];
          mult_y[0] = lane_y_low[0];
          mult_x[1] = lane_x_low[0];
          mult_y[1] = lane_y_high[0];
          mult_x[2] = lane_x_high[0];
          mult_y[2] = lane_y_low[0];
          mult_x[3] = lane_x_high[0];
          mult_y[3] = lane_y_high[0];
          mult_x[4] = lane_x_low[1];
          mult_y[4] = lane_y_low[1];
          mult_x[5] = lane_x_low[1];
          mult_y[5] = lane_y_high[1];
          mult_x[6] = lane_x_high[1];
          mult_y[6] = lane_y_low[1];
          mult_x[7] = lane_x_high[1];
          mult_y[7] = lane_y_high[1];
        end
        SHAPE_9: begin
          mult_x[0] = nine_a[0];
          mult_y[0] = nine_b[0];
          mult_x[3] = nine_a[1];
          mult_y[3] = nine_b[1];
          mult_x[4] = nine_a[2];
          mult_y[4] = nine_b[2];
          mult_x[7] = nine_a[3];
          mult_y[7] = nine_b[3];
        end
        default: begin
          mult_x[0] = wide_x[0];
          mult_y[0] = wide_y[0];
          mult_x[1] = wide_x[0];
          mult_y[1] = wide_y[1];
          mult_x[2] = wide_x[1];
          mult_y[2] = wide_y[0];
          mult_x[3] = wide_x[1];
          mult_y[3] = wide_y[1];
          mult_x[4] = wide_x[0];
          mult_y[4] = wide_y[2];
          mult_x[5] = wide_x[1];
          mult_y[5] = wide_y[2];
          mult_x[6] = wide_x[2];
          mult_y[6] = wide_y[1];
          mult_x[7] = wide_x[2];
          mult_y[7] = wide_y[2];
          mult_x[8] = wide_x[2];
          mult_y[8] = wide_y[0];
        end
      endcase
    end
  end

  // S2 registers. Top bits that are 0 in every shape (x of 01 and 12, y of 10, 21 and 20)
  // or copies of the bit below (y of 00 and 02) are not registered.
  localparam logic [8:0] X_TOP_USED = 9'b111011101;
  localparam logic [8:0] Y_TOP_USED = 9'b010101010;
  localparam logic [8:0] Y_TOP_COPY = 9'b000010001;

  for (genvar m = 0; m < 9; m++) begin : g_mult
    logic [8:0] x_low;
    logic [8:0] y_low;

    always_ff @(posedge clk) begin
      x_low <= mult_x[m][8:0];
      y_low <= mult_y[m][8:0];
    end

    if (X_TOP_USED[m]) begin : g_x_top
      logic x_top;

      always_ff @(posedge clk) begin
        x_top <= mult_x[m][9];
      end

      assign s2_mult_x[m] = {x_top, x_low};
    end else begin : g_x_zero
      assign s2_mult_x[m] = {1'b0, x_low};
    end

    if (Y_TOP_USED[m]) begin : g_y_top
      logic [1:0] y_top;

      always_ff @(posedge clk) begin
        y_top <= mult_y[m][10:9];
      end

      assign s2_mult_y[m] = {y_top, y_low};
    end else if (Y_TOP_COPY[m]) begin : g_y_sign
      logic y_sign;

      always_ff @(posedge clk) begin
        y_sign <= mult_y[m][9];
      end

      assign s2_mult_y[m] = {y_sign, y_sign, y_low};
    end else begin : g_y_zero
      assign s2_mult_y[m] = {2'b0, y_low};
    end
  end

  always_ff @(posedge clk) begin
    s2_operand <= op_substituted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_shape <= SHAPE_27;
      s2_fp <= 1'b0;
      s2_en <= 1'b0;
      s2_fmt <= 2'd0;
      s2_casc_en <= 1'b0;
      s2_int_write <= 1'b0;
      s2_int_result <= 1'b0;
      s2_acc_add <= 1'b0;
      s2_lane_sel <= 1'b0;
    end else begin
      s2_shape <= shape;
      s2_fp <= s1_valid && s1_fp;
      s2_en <= en;
      s2_fmt <= (mode == MODE_FP16) ? 2'd1 : (mode == MODE_BF16) ? 2'd2 : 2'd0;
      s2_casc_en <= s1_cfg[7];
      s2_int_write <= s1_valid && !s1_fp && !s1_discard;
      s2_int_result <= s1_valid && !s1_fp && !s1_discard && en;
      s2_acc_add <= en && s1_cfg[8] && !s1_acc_load && !s1_fresh;
      s2_lane_sel <= s1_cfg[9] && (mode == MODE_M18 || mode == MODE_M9);
    end
  end

endmodule
