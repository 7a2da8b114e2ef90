Column west strip width
=======================

The west strip holds the operand staging registers and carries the configuration, scan and reset
nets that run the length of the column. We first sized it by cell area, at 5.6 um, the same share
of its rows as the east strip. Global routing of run grt-r1 (tile views of 17:23, 129.6 x 500 um
die) then failed, with all of the vertical overflow in the strip::

    M3              215865        102344           47.41%             0 /  4 / 10089
    M5              154026         70406           45.71%             0 /  3 / 7692
    M7             1051699         95771            9.11%             0 /  4 / 6584
    [INFO GRT-9011] Tightest area (4.6, 306.7) (6.8, 308.9) um: 155% of what detailed routing can fill; 2.5% of the die is above 100%.

The strip is limited by its vertical tracks, not by its cells. Over 5.6 um it has too few M3, M5
and M7 tracks for the nets that pass along it, beside the ones that end in it. We widened it to
10.46 um (``COLUMN_WEST_STRIP`` in flow/mac_column/config.mk), which made the die 134.46 um wide.
The strip's cells were left as they were, so the extra width is routing room alone.

Run grt-r2 then passed global routing. Some gcell edges at the tiles' south-west corners still
lie above the adjusted capacity, but all of them have free tracks, and detailed routing ended
with no violation (route-r1).

=======  ==========  =========  =====================  ===================
run      west strip  die width  global route overflow  detailed route
=======  ==========  =========  =====================  ===================
grt-r1   5.6 um      129.6 um   25,633 (failed)        not run
grt-r2   10.46 um    134.46 um  4,158 above adjusted   0 violations
                                capacity, free tracks
=======  ==========  =========  =====================  ===================

The figures are from build/mac_column/grt_real1.log and grt_real2.log, with the column files that
landed in commit b61617b. Not checked: a width between the two, which might also route.
