// Settings shared by the tile and the column. A derivative with another coefficient bank depth
// changes COEF_DEPTH here only; the INFO register reports it.

package mac_pkg;

  // Entries in each block's coefficient bank
  localparam int COEF_DEPTH = 8;

endpackage
