// Clock select between the fabric clock and the scan shift clock

module mac_clock_mux (
  input  logic clk_fabric,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  assign clk_out = select_scan ? clk_scan : clk_fabric;

endmodule
