Power-virus drop maps
=====================

The maps in doc/figures (ir_column_VDD.png, ir_column_VSS.png, ir_tile_VDD.png,
ir_tile_VSS.png) are made by the own checks of ``make signoff`` (and again by ``make views``)
with scripts/ir_maps.py from the sign-off runs' static drop at the power-virus workload. The
committed maps are those of run whole-5 (commit 04ceec9, release 1.2). Each bin is 2 um, and red
is the worst drop of both rails of that level. The column's maps show the top's own cells; the
tiles are grey there, and their drop from their pins is in the tile's maps. Percentages are of
the 0.63 V supply of the SS corner at which the drop was solved.

The script's summaries in run whole-5::

    column  rail  pins     worst drop  of 0.63 V  where
            VDD   57688      3.90 mV    0.62 %    u_clock_control.u_clock_gate_0.u_cell (8.694, 6.21)
            VSS   57688      7.19 mV    1.14 %    u_clock_control.u_clock_gate_0.u_cell (8.694, 6.48)
    tile    VDD   53893      1.90 mV    0.30 %    _35596_ (89.181, 2.97)
            VSS   53893      2.05 mV    0.33 %    _26101_ (97.686, 37.8)

The column's worst points lie at tile 0's clock gate in the south-west corner, where the trunk's
first repeater and the gate switch on every edge. In run r14 (commit 0619417, release 1.0's first
sign-off) they lay in the west strip, at 0.49% (VDD) and 0.67% (VSS).
