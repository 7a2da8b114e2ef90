# Supply pins: a square of the M7 strap width on each M6 strap, over every second M5 strap of the
# same net counted from the west, which is where the column's M7 straps land (TILE_M6_PITCH apart
# for each net). The M6 straps end at the outermost M5 straps, so the squares there are cut back
# to the strap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m5 [$tech findLayer M5]
set half [expr {round(0.544 * [$block getDbUnitsPerMicron]) / 2}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  set columns {}
  set rows {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $m5} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box getTechLayer] eq $m6} {
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pin [odb::dbBPin_create $port]
  foreach {x skipped} [lsort -integer -unique $columns] {
    foreach row [lsort -unique $rows] {
      lassign $row x0 y0 x1 y1
      odb::dbBox_create $pin $m6 [expr {max($x - $half, $x0)}] $y0 [expr {min($x + $half, $x1)}] $y1
    }
  }
  $pin setPlacementStatus FIRM
  puts "supply pin $name: [llength [$pin getBoxes]] shapes on M6"
}
