// One multiply-accumulate block of the column

module mac_block #(
  parameter int COEF_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic [9:0]  cfg,
  input  logic        coef_we,
  input  logic [3:0]  coef_addr,
  input  logic [26:0] coef_data,
  input  logic [95:0] op_data,
  input  logic [7:0]  op_ctrl,
  input  logic [63:0] chain_in,
  output logic [63:0] chain_out,
  output logic [73:0] res_data
);

  logic [1:0]       s2_shape;
  logic [8:0][9:0]  s2_mult_x;
  logic [8:0][10:0] s2_mult_y;
  logic             s2_fp;
  logic             s2_en;
  logic [1:0]       s2_fmt;
  logic             s2_casc_en;
  logic [95:0]      s2_operand;
  logic             s2_int_write;
  logic             s2_int_result;
  logic             s2_acc_add;
  logic             s2_lane_sel;
  logic             s5_int_write;
  logic             s5_int_result;
  logic             s5_acc_add;
  logic             s5_casc_en;
  logic             s5_lane_sel;
  logic [63:0]      s5_product;
  logic [73:0]      s5_lanes;
  logic             fp_write;
  logic [63:0]      fp_value;
  logic             fp_result;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      fp_r;
  /* verilator lint_on UNUSEDSIGNAL */

  // Operand register, coefficient bank and pre-adder
  mac_operand_stage #(
    .COEF_DEPTH (COEF_DEPTH)
  ) u_operand (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg           (cfg),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .op_data       (op_data),
    .op_ctrl       (op_ctrl),
    .s2_shape      (s2_shape),
    .s2_mult_x     (s2_mult_x),
    .s2_mult_y     (s2_mult_y),
    .s2_fp         (s2_fp),
    .s2_en         (s2_en),
    .s2_fmt        (s2_fmt),
    .s2_casc_en    (s2_casc_en),
    .s2_operand    (s2_operand),
    .s2_int_write  (s2_int_write),
    .s2_int_result (s2_int_result),
    .s2_acc_add    (s2_acc_add),
    .s2_lane_sel   (s2_lane_sel)
  );

  // Multiplier array
  mac_multiplier u_multiplier (
    .clk        (clk),
    .rst_n      (rst_n),
    .s2_shape   (s2_shape),
    .s2_mult_x  (s2_mult_x),
    .s2_mult_y  (s2_mult_y),
    .s5_product (s5_product),
    .s5_lanes   (s5_lanes)
  );

  // Integer controls from S2 to S5, beside the multiplier
  mac_stage_delay #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_control (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_bits  ({s2_int_write, s2_int_result, s2_acc_add, s2_casc_en, s2_lane_sel}),
    .out_bits ({s5_int_write, s5_int_result, s5_acc_add, s5_casc_en, s5_lane_sel})
  );

  // Floating-point back end
  mac_float u_float (
    .clk          (clk),
    .rst_n        (rst_n),
    .s2_fp        (s2_fp),
    .s2_en        (s2_en),
    .s2_fmt       (s2_fmt),
    .s2_casc_en   (s2_casc_en),
    .s2_operand   (s2_operand),
    .s5_prod_fp32 (s5_product[47:0]),
    .s5_prod0     (s5_lanes[21:0]),
    .s5_prod1     (s5_lanes[58:37]),
    .chain_in     (chain_in),
    .fp_write     (fp_write),
    .fp_value     (fp_value),
    .fp_result    (fp_result),
    .fp_r         (fp_r)
  );

  // Accumulator and chain output
  mac_accumulator u_accumulator (
    .clk          (clk),
    .rst_n        (rst_n),
    .s5_int_write (s5_int_write),
    .s5_casc_en   (s5_casc_en),
    .s5_acc_add   (s5_acc_add),
    .s5_product   (s5_product),
    .chain_in     (chain_in),
    .fp_write     (fp_write),
    .fp_value     (fp_value),
    .acc          (chain_out)
  );

  // Result register
  mac_result_stage u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .s5_int_result (s5_int_result),
    .s5_lane_sel   (s5_lane_sel),
    .s5_lanes      (s5_lanes),
    .acc           (chain_out),
    .fp_result     (fp_result),
    .res_data      (res_data)
  );

endmodule
