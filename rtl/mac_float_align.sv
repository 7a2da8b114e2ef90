// One term of the floating-point window, shifted right with its lost bits jammed into bit 0
module mac_float_align (
  input  logic        present,
  input  logic [51:0] value,
  input  logic [5:0]  shift,
  output logic [51:0] jammed
);

  logic [51:0] shifted;
  logic [51:0] lost_mask;
  logic        sticky;

  // A shift of 52 or more leaves nothing in the window and every bit in the sticky bit.
  assign shifted = value >> shift;
  assign lost_mask = ~({52{1'b1}} << shift);
  assign sticky = |(value & lost_mask);
  assign jammed = present ? {shifted[51:1], shifted[0] | sticky} : 52'b0;

endmodule
