Column grid: V6 cut pitch in the strips
=======================================

The column grid joins its M1 and M2 rails in the strips and bands to the M7 straps with one
via stack (``add_pdn_connect -grid column -layers {M2 M7}``). Without a cut pitch, pdngen fills
each V6 of the stack with cuts 34 nm apart, and the deck wants 45 nm between V6 cuts. The tile
grid's M6 to M7 connections already had ``-cut_pitch 0.078`` and were clean. The first deck run
of the column (on final-r10, 2,609 s) failed on that rule alone::

    FAIL  drc          3 of 4 items passed, 2609 s
            fail rule/V6.S.1-2-3: 21976 of 'Min. spacing between V6 : 45nm' at (1.96, 115.02) in mac_column, (1.90, 115.02) in mac_column, (2.29, 115.02) in mac_column and 21973 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

We gave the strips' stack the same cut pitch as the tiles' connections (flow/scripts/
column_pdn.tcl), and reran the column from the grid stage (run final-r11, old tile views). To
judge the fix before a whole run, we ran the V6 rules of the platform's KLayout deck (width,
spacing and enclosure by M6 and M7) flat on the whole GDS of both runs, in about 10 s each, and
the full platform deck on three clips (two strips and the south band, 21 minutes each):

==========  ===================  ==============================  ===================
run         strip stack cuts     V6 rules, flat, whole GDS       full deck, clips
==========  ===================  ==============================  ===================
final-r10   pdngen's default     27,146 V6.S.1-2-3               V6.S.1-2-3 and
                                                                 V6.W.1 present
final-r11   -cut_pitch 0.078     0                               no V6.S.1-2-3, no
                                                                 V6.W.1
==========  ===================  ==============================  ===================

The flat count is higher than sign-off's 21,976, which counts markers in windows. The other
rules on the clips are stock classes, which the clip edges inflate, and whose counts differ
between the two routings (M4.S.5 534 and 240, M5.S.5 284 and 130). The router reported no
violation in either run. The wider pitch leaves fewer V6 cuts in each stack, so the drop was
judged again by the whole run.

The scripts and reports are in build/mac_column/drc_v6. The whole sign-off run on the final
database (eco-r12, column_signoff.rst) passed the deck on 140 of the 700 windows, with no V6
marker::

    PASS  drc          3 of 3 items passed, 1764 s
            note: 169100 markers lie in 15 rules that stock blocks break too, and are not judged

The same run read more static drop than final-r10 (VDD 0.75% against 0.58%, VSS 1.14% against
0.73%, both at a clock buffer in the west strip, at 90.8 mW), still under the 1.8% limit. The
wider cut pitch leaves fewer V6 cuts in each strip stack, and the tree was built again, so the
two causes were not told apart.
