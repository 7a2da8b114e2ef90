Power-virus drop maps
=====================

The maps in doc/figures (ir_column_VDD.png, ir_column_VSS.png, ir_tile_VDD.png,
ir_tile_VSS.png) are made by ``make views`` with scripts/ir_maps.py from the sign-off runs'
static drop at the power-virus workload: the column from run r14 (commit 0619417), the tile
from run casc350 (commit 2b97b5d). Each bin is 2 um, and red is the worst drop of both rails of
that level. The column's maps show the top's own cells; the tiles are grey there, and their
drop from their pins is in the tile's maps. Percentages are of the 0.63 V supply of the SS
corner at which the drop was solved.

The script's summaries::

    column  rail  pins     worst drop  of 0.63 V  where
            VDD   61598      3.10 mV    0.49 %    FILLER_1387_123 (7.776, 375.03)
            VSS   61598      4.24 mV    0.67 %    load_slew10042 (6.372, 54)
    tile    VDD   54084      1.98 mV    0.31 %    remap1463 (93.123, 3.51)
            VSS   54084      1.74 mV    0.28 %    clkbuf_3_6__f_clk (94.986, 19.44)

The worst points of the column lie in the west strip, where the operand staging and the clock
trunk draw from the strip's M1 and M2 rails between M7 straps.
