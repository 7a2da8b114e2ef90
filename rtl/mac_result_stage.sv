// Result register of one block

module mac_result_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s5_int_result,
  input  logic        s5_lane_sel,
  input  logic [73:0] s5_lanes,
  input  logic [63:0] acc,
  input  logic        fp_result,
  output logic [73:0] res_data
);

  logic        s6_int_result;
  logic        s6_lane_sel;
  logic [73:0] s6_lanes;
  logic        s8_fp_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_int_result <= 1'b0;
      s6_lane_sel <= 1'b0;
      s8_fp_result <= 1'b0;
    end else begin
      s6_int_result <= s5_int_result;
      s6_lane_sel <= s5_lane_sel;
      s8_fp_result <= fp_result;
    end
  end

  always_ff @(posedge clk) begin
    s6_lanes <= s5_lanes;
  end

  // A floating-point result is read back from the accumulator, which took {32'b0, R} on
  // the edge before, so R needs no register of its own here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_data <= 74'b0;
    end else if (s6_int_result) begin
      res_data <= s6_lane_sel ? s6_lanes : {10'b0, acc};
    end else if (s8_fp_result) begin
      res_data <= {42'b0, acc[31:0]};
    end else begin
      res_data <= 74'b0;
    end
  end

endmodule
