Tile supply pins: squares cut back to the strap ends
====================================================

The tile's supply pins are squares of the column's M7 strap width (0.544 um) on the M6 straps,
over every second M5 strap of the same net, which is where the column's M7 straps land
(flow/scripts/tile_supply_pins.tcl). The M6 straps end at the outermost M5 straps, so the first
and last squares of each row stuck out past the end of the strap by half a square. The router
reported each part of a port with no metal under it as a marker. In run main-2 that was 22
'port not drawn' markers at the outermost M5 straps.

The fix cuts every square back to the strap it sits on (``max($x - $half, $x0)`` and
``min($x + $half, $x1)``), so each pin shape lies on drawn metal. It landed in commit 45b4f65.
Since then the router has ended with no violation.

Putting the uncut squares back on the frozen tile (run pinsuncut, build/mac_tile_pinsuncut)
gives 16 markers, 11 at the westmost strap of each net and 5 at the eastmost one::

    violation type: Port Not Drawn
        srcs: net:VSS
        bbox = (2.1580, 3.5080) - (2.7020, 4.0520) on Layer M6

==========  ========================  ================  ======================
run         pin squares               router markers    grid at that time
==========  ========================  ================  ======================
main-2      uncut                     22                M5 at 10.8 um
pinsuncut   uncut                     16                M5 at 5.4 um
freeze      cut back to the strap     0                 M5 at 5.4 um
==========  ========================  ================  ======================

The count differs between main-2 and pinsuncut because the grid changed in between. pinsuncut
was not signed off.
