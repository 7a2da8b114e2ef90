# The mode's constraints with every cell of tile 3 three times slower, clock tree included
source $::env(OWN_CHECKS_SDC)
set_timing_derate -late 3.0 -cell_delay [get_cells u_tile_3/*]
