module mac_column (fab_clk, scan_clk, scan_mode, scan_en, scan_in, scan_out);
  input fab_clk;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire s0;
  wire s1;
  SDFHx1_ASAP7_75t_R u_stage_0 (.CLK(scan_clk), .D(1'b0), .QN(s0), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R u_stage_1 (.CLK(scan_clk), .D(1'b0), .QN(s1), .SE(scan_en), .SI(scan_in[1]));
  mac_tile u_tile_0 (.clk(scan_clk), .scan_en(scan_en), .scan_in({s1, s0}), .scan_out(scan_out));
endmodule
