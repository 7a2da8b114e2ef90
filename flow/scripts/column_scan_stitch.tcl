# Scan chains of the top, stitched by location after global placement. Each top flop joins the
# tile nearest to it in y. Chain k enters tile k/2 at its own chain k mod 2, so that the tile's
# scan_in pin stays on the column port as in the RTL, and runs from the tile's scan_out through the
# top flops beside it (west of the column's middle for even k, east for odd k), from north to
# south, to scan_out[k].

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

proc column_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net that a pin drives, made if the pin has none
proc column_driven_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Tiles by index, with the middle of each in y
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 8} {
  error "column_scan_stitch: expected 8 tiles, found [dict size $tiles]"
}

# Flops by chain
set chains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [column_centre $inst] x y
  set nearest -1
  set best 0
  dict for {index tile} $tiles {
    set distance [expr {abs($y - [lindex [column_centre $tile] 1])}]
    if {$nearest < 0 || $distance < $best} {
      set nearest $index
      set best $distance
    }
  }
  set chain [expr {2 * $nearest + ($x < $middle ? 0 : 1)}]
  dict lappend chains $chain [list $x $y $inst]
}

for {set chain 0} {$chain < 16} {incr chain} {
  set index [expr {$chain / 2}]
  set tile [dict get $tiles $index]
  set tile_pin [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set tail [$tile_pin getNet]
  if {$tail eq "NULL"} {
    error "column_scan_stitch: [$tile getName] scan_out\[[expr {$chain % 2}]\] is open"
  }
  set members {}
  if {[dict exists $chains $chain]} {
    set members [lsort -integer -decreasing -index 1 [dict get $chains $chain]]
  }
  if {[llength $members] == 0} {
    puts "column_scan_stitch: chain $chain, [$tile getName] alone"
    continue
  }

  # The tile's scan_out feeds the first flop, and the last flop takes over the port's net loads
  $tile_pin disconnect
  set previous [odb::dbNet_create $block "u_tile_${index}_scan_out_[expr {$chain % 2}]"]
  $tile_pin connect $previous
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [column_driven_net $inst QN]
  }

  # Port buffers are dont_touch from their insertion on, so each is released for the move alone
  foreach iterm [$tail getITerms] {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $previous
    $load setDoNotTouch $kept
  }
  foreach bterm [$tail getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  odb::dbNet_destroy $tail
  puts "column_scan_stitch: chain $chain, [$tile getName] then [llength $members] top flops"
}
