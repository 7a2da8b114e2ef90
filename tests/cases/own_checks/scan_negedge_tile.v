module mac_tile (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  SDFLx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(1'b0), .QN(q0), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(q0), .QN(q1), .SE(scan_en), .SI(q0));
  SDFHx1_ASAP7_75t_R u_flop_2 (.CLK(clk), .D(q1), .QN(q2), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R u_flop_3 (.CLK(clk), .D(q2), .QN(q3), .SE(scan_en), .SI(q2));
  BUFx2_ASAP7_75t_R u_out_0 (.A(q1), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R u_out_1 (.A(q3), .Y(scan_out[1]));
endmodule
