// Strobe cone of decode.v on spare types: sel & word[0] & ~word[1] & ~valid_qn
module eco_cone (sel, valid_qn, word_0_, word_1_, _d1_);
  input sel;
  input valid_qn;
  input word_0_;
  input word_1_;
  output _d1_;
  wire select_n;
  wire idle;
  wire idle_n;

  NAND2x1_ASAP7_75t_R u_select (.A(sel), .B(word_0_), .Y(select_n));
  NOR2x1_ASAP7_75t_R u_idle (.A(valid_qn), .B(word_1_), .Y(idle));
  INVx2_ASAP7_75t_L u_idle_n (.A(idle), .Y(idle_n));
  NOR2x1_ASAP7_75t_R u_strobe (.A(select_n), .B(idle_n), .Y(_d1_));
endmodule
