# Taps, with the rows cut around the tiles

# The macro placer leaves soft blockages in the narrow gaps between the tiles and the core's edges,
# which would close the south band and the north margin to the cells that belong there
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "column_tapcell: $removed soft blockages removed"

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Every row piece needs a tap, short strip rows beside the tiles included
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_at {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_at $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach x [expr {[dict exists $taps_at [$box yMin]] ? [dict get $taps_at [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    set inst [odb::dbInst_create $block $tap_master "column_tap_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "column_tapcell: [llength [$block getRows]] row pieces, $added taps added to short rows"
