Power-virus drop maps
=====================

The maps in doc/figures (ir_column_VDD.png, ir_column_VSS.png, ir_tile_VDD.png,
ir_tile_VSS.png) are made by the own checks of ``make signoff`` (and again by ``make views``)
with scripts/ir_maps.py from the sign-off runs' static drop at the power-virus workload. The
committed maps are those of run whole-8 (commit 916584c, release 1.2). Each bin is 2 um, and red
is the worst drop of both rails of that level. The column's maps show the top's own cells; the
tiles are grey there, and their drop from their pins is in the tile's maps. Percentages are of
the 0.63 V supply of the SS corner at which the drop was solved.

The script's summaries in run whole-8::

    column  rail  pins     worst drop  of 0.63 V  where
            VDD   58704      3.41 mV    0.54 %    load_slew9828 (8.343, 128.25)
            VSS   58704      6.02 mV    0.96 %    u_config.block_reg[15][7]$_DFFE_PP_ (7.695, 6.48)
    tile    VDD   54079      2.20 mV    0.35 %    output406 (117.909, 45.09)
            VSS   54079      1.77 mV    0.28 %    FILLER_105_1775 (96.984, 29.7)

The column's worst VSS point lies in the south-west corner, beside tile 0's clock gate, where the
trunk's first repeater and the gate switch on every edge; its worst VDD point lies in the west strip
at the channel between tiles 1 and 2. In run whole-5 both lay at tile 0's clock gate (0.62% and
1.14%). In run r14 (commit 0619417, release 1.0's first sign-off) they lay in the west strip, at
0.49% (VDD) and 0.67% (VSS).