# Clock wires are estimated on M5, where the trunk runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Each tile clock gate sits in the west strip at the south-west corner of its tile, beside the
# tile's clock pin, so that the gated clock crosses only the channel
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[regexp {u_clock_gate_(\d+)\.} [$inst getName] -> index]} {
    set tile [$block findInst u_tile_$index]
    set y [expr {[[$tile getBBox] yMin] - [[$inst getMaster] getHeight]}]
    $inst setLocation [expr {[$core xMin] + [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus PLACED
  }
}

# The scan clock mux sits in the first row of the south band between the two clock pins, fixed, so
# that both clocks reach it on short wires. Left free, the tree builder draws it to the middle of
# the column, and the scan clock then runs 250 um to it on a chain of slew buffers that the derates
# charge to every port path in shift mode.
set first_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [[$first_row getBBox] yMin]} {
    set first_row $row
  }
}
set site [[$first_row getSite] getWidth]
set pins_x 0
foreach port {fab_clk scan_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pins_x [expr {$pins_x + ([$box xMin] + [$box xMax]) / 4}]
}
set x [expr {[[$first_row getBBox] xMin] + ($pins_x - [[$first_row getBBox] xMin]) / $site * $site}]
foreach name {u_clock_control.u_clock_mux.u_select u_clock_control.u_clock_mux.u_select_inverter} {
  set inst [$block findInst $name]
  $inst setOrient [$first_row getOrient]
  $inst setLocation $x [[$first_row getBBox] yMin]
  $inst setPlacementStatus LOCKED
  set x [expr {$x + [[$inst getMaster] getWidth] + $site}]
}

# The tree is built on the whole clock from the scan clock mux. The tree builder balances the gated
# branches of the tiles with the tile's insertion delay from its timing view, so the tile's
# registers and the top's come out together, and each tile gate shares the upper levels of the
# tree with the registers beside it, which the timer credits against the derates.
