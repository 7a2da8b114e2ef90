// Write strobe decode in the layout's cells, and four cones that extraction must refuse
module decode_top (clk, scan_en, scan_in, sel, valid, word, strobe_n, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input sel;
  input valid;
  input [1:0] word;
  output [1:0] strobe_n;
  output scan_out;
  wire clk_leaf;
  wire sel_buf;
  wire word1_n;
  wire tie_one;
  wire hit1;
  wire valid_qn;
  wire valid_q;
  wire _d1_;
  wire held;
  wire _d_latch_;
  wire _d_clock_;
  wire tile_ready;
  wire _d_tile_;
  wire sum_n;
  wire carry_n;
  wire _d_sum_;
  wire chain_1;
  wire chain_2;
  wire chain_3;
  wire chain_4;
  wire latched_n;
  wire clocked_n;

  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_leaf));

  // Strobe of word 1
  BUFx2_ASAP7_75t_R load_slew1 (.A(sel), .Y(sel_buf));
  INVx1_ASAP7_75t_R _101_ (.A(word[1]), .Y(word1_n));
  TIEHIx1_ASAP7_75t_R _102_ (.H(tie_one));
  AND3x1_ASAP7_75t_R _103_ (.A(word[0]), .B(word1_n), .C(tie_one), .Y(hit1));
  INVx1_ASAP7_75t_R _104_ (.A(valid_qn), .Y(valid_q));
  AND3x1_ASAP7_75t_R _105_ (.A(sel_buf), .B(valid_q), .C(hit1), .Y(_d1_));
  SDFHx1_ASAP7_75t_R \u_config.valid_q$_DFF_P_  (.CLK(clk_leaf), .D(valid), .SE(scan_en), .SI(scan_in), .QN(valid_qn));
  SDFHx1_ASAP7_75t_R \u_config.strobe[1]$_DFF_P_  (.CLK(clk_leaf), .D(_d1_), .SE(scan_en), .SI(valid_qn), .QN(strobe_n[1]));

  // Through a latch
  DHLx1_ASAP7_75t_R \u_config.hold$_DLATCH_P_  (.CLK(clk_leaf), .D(valid), .Q(held));
  AND2x2_ASAP7_75t_R _110_ (.A(held), .B(sel), .Y(_d_latch_));
  SDFHx1_ASAP7_75t_R \u_config.latched$_DFF_P_  (.CLK(clk_leaf), .D(_d_latch_), .SE(scan_en), .SI(strobe_n[1]), .QN(latched_n));

  // On the clock
  AND2x2_ASAP7_75t_R _111_ (.A(clk_leaf), .B(valid), .Y(_d_clock_));
  SDFHx1_ASAP7_75t_R \u_config.clocked$_DFF_P_  (.CLK(clk_leaf), .D(_d_clock_), .SE(scan_en), .SI(latched_n), .QN(clocked_n));

  // From a hardened block
  tile_box u_tile_0 (.ready(tile_ready), .go(strobe_n[1]));
  AND2x2_ASAP7_75t_R _112_ (.A(tile_ready), .B(sel), .Y(_d_tile_));
  SDFHx1_ASAP7_75t_R \u_config.tile_seen$_DFF_P_  (.CLK(clk_leaf), .D(_d_tile_), .SE(scan_en), .SI(clocked_n), .QN(chain_3));

  // Through a full adder
  FAx1_ASAP7_75t_R _113_ (.A(word[0]), .B(word[1]), .CI(valid), .SN(sum_n), .CON(carry_n));
  INVx1_ASAP7_75t_R _114_ (.A(sum_n), .Y(_d_sum_));
  SDFHx1_ASAP7_75t_R \u_config.parity$_DFF_P_  (.CLK(clk_leaf), .D(_d_sum_), .SE(scan_en), .SI(chain_3), .QN(scan_out));
  SDFHx1_ASAP7_75t_R \u_config.strobe[0]$_DFF_P_  (.CLK(clk_leaf), .D(carry_n), .SE(scan_en), .SI(scan_out), .QN(strobe_n[0]));
endmodule
