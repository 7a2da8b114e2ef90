# The core grid's M7 straps stop a halo short of the tiles, so the rows of the north margin would
# reach the bumps only along their M1 and M2 rails, and the M8 strap of VSS nearest them lies over
# the top tile. Each M7 strap of the top tile's grid is carried on through the margin to the core's
# north edge, where it crosses the margin's own rails.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]
set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}

set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ends {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box yMax] <= $tile_top && [$box yMax] > $tile_top - 5 * $dbu && [$box yMin] < $tile_top - 10 * $dbu} {
        lappend ends [list [$box xMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach end $ends {
    lassign $end x0 x1 y
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] $x0 [expr {$y - ($x1 - $x0)}] $x1 $core_top STRIPE
    incr added
  }
}
puts "column_pdn_north: $added M7 straps carried through the north margin"
