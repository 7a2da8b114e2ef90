Column north margin straps
==========================

The north margin (4.87 um above the top tile) holds the casc_out port buffers and the hold
buffers of the cascade outputs. The core grid's M7 straps stop a halo short of the tiles, and
the nearest M8 strap of VSS lies over the top tile, so the margin's rows were fed only along
their M1 and M2 rails from the strips. The first sign-off layout run on final-r1 failed on
static drop there::

    FAIL  ir           1 of 2 items passed, 207 s
            fail drop/VSS: 4.5662 % (at most 1.8), 28.8 mV at hold16247 (91.179, 498.42)

The drop was worst at the middle of the margin, the point furthest from both strips along the
rails. We added flow/scripts/column_pdn_north.tcl as the flow's post-grid hook. It finds the M7
straps of the top tile's grid by query and carries each one on through the margin to the core's
north edge, where it crosses the margin's own rails. No strap is added elsewhere, and no track of
the tiles is used.

The next sign-off layout run (final-r4) passed::

    PASS  ir           2 of 2 items passed, 190 s

===========  ============================  ========  ==========  ========
run          north margin feed             VDD drop  VSS drop    power
===========  ============================  ========  ==========  ========
final-r1     M1 and M2 rails from strips   passed    4.57% fail  9.68 mW
final-r4     top tile's M7 straps carried  0.63%     0.90%       91.3 mW
final-r10    same as final-r4              0.58%     0.73%       91.3 mW
===========  ============================  ========  ==========  ========

The power of final-r1 left the tiles out. From final-r4 on, each tile counts with 10.19 mW from
its own sign-off run, which is why the power rose. Figures are from
build/mac_column/signoff_layout1.log, signoff_layout4.log and signoff_layout10.log, with the
column files that landed in commit b61617b.
