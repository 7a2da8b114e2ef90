// Clock select between the fabric clock and the scan shift clock

module mac_clock_mux (
  input  logic clk_fabric,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_fabric;

  // Fixed cells, so that synthesis adds no term that joins the two clocks
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_scan),
    .Y (select_fabric)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_fabric),
    .A2 (select_fabric),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
