/* Bad case for scripts/view_corners.py, written by hand: a block view of one flop output.
   The FF file carries the SS clock-to-output, as a view written with several corners loaded. */
library (corners_SS) {
  time_unit : "1ps" ;
  cell (block) {
    pin (clk) {
      direction : input ;
      clock : true ;
    }
    bus (q) {
      bus_type : q_bus ;
      direction : output ;
      pin (q[0]) {
        direction : output ;
        timing () {
          related_pin : "clk" ;
          timing_type : rising_edge ;
          cell_rise (delay_2x2) {
            values ("300, 320", \
                    "310, 330") ;
          }
          cell_fall (delay_2x2) {
            values ("280, 300", \
                    "290, 310") ;
          }
        }
      }
    }
  }
}
