// Strobe cone of decode.v in cells that the spare pools do not hold
module eco_cone (sel, valid_qn, word_0_, word_1_, _d1_);
  input sel;
  input valid_qn;
  input word_0_;
  input word_1_;
  output _d1_;
  wire select;
  wire idle;

  AND2x2_ASAP7_75t_R u_select (.A(sel), .B(word_0_), .Y(select));
  NOR2x1_ASAP7_75t_R u_idle (.A(valid_qn), .B(word_1_), .Y(idle));
  AND2x2_ASAP7_75t_R u_strobe (.A(select), .B(idle), .Y(_d1_));
endmodule
