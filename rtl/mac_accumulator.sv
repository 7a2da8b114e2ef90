// Accumulator of one block, which is also its chain output

module mac_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s5_int_write,
  input  logic        s5_casc_en,
  input  logic        s5_acc_add,
  input  logic [63:0] s5_product,
  input  logic [63:0] chain_in,
  input  logic        fp_write,
  input  logic [63:0] fp_value,
  output logic [63:0] acc
);

  logic [63:0] chain_term;
  logic [63:0] acc_term;
  logic [63:0] partial_sum;
  logic [63:0] partial_carry;
  logic [63:0] total;

  assign chain_term = s5_casc_en ? chain_in : 64'b0;
  assign acc_term = s5_acc_add ? acc : 64'b0;

  // The chain input comes from the block below, in another tile for every second block, so
  // it enters at the last input of the carry-save layer and meets only one full adder
  // ahead of the carry-propagate adder.
  mac_compressor_3to2 #(.WIDTH(64)) u_merge (
    .in_a  (s5_product),
    .in_b  (acc_term),
    .in_c  (chain_term),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  mac_prefix_adder #(.WIDTH(64)) u_adder (
    .in_a     (partial_sum),
    .in_b     (partial_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  // Integer operands write on S6 and floating-point ones on S8. The drain rule keeps the
  // two from meeting on one edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc <= 64'b0;
    end else if (fp_write) begin
      acc <= fp_value;
    end else if (s5_int_write) begin
      acc <= total;
    end
  end

endmodule
