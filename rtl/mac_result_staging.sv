// Result staging register of one tile, in the east strip

module mac_result_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [147:0] res_data_in,
  output logic [147:0] res_data_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_data_out <= '0;
    end else begin
      res_data_out <= res_data_in;
    end
  end

endmodule
