// Operand staging register of one tile, in the west strip

module mac_operand_staging (
  input  logic         clk,
  input  logic [191:0] op_data_in,
  input  logic [15:0]  op_ctrl_in,
  output logic [191:0] op_data_out,
  output logic [15:0]  op_ctrl_out
);

  // No reset: the tile's first stage stays in reset one edge longer and never takes these
  always_ff @(posedge clk) begin
    op_data_out <= op_data_in;
    op_ctrl_out <= op_ctrl_in;
  end

endmodule
