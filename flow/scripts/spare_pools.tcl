# Spare cells for metal-only changes, made after global placement and before scan stitching.
# Pools go first where the control registers are (SPARE_CONTROL), then wherever cells are still
# out of reach, on a coarse bin map of the global placement. Each pool is fixed on free sites in
# four rows, its inputs tied through its own tie cells, its outputs open.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_reach [expr {$::env(SPARE_REACH) * $dbu}]
set spare_bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set spare_control $::env(SPARE_CONTROL)

# Pool contents, four rows of about 2 um, so that a pool fits the narrowest strip. NOR, OAI and
# the like rest with their inputs high, the rest low, so that each spare leaks through its
# series stack.
set pool_rows {
  {SDFHx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R}
  {XNOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L}
  {AO22x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R}
  {INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NOR2x1_ASAP7_75t_L
   INVx2_ASAP7_75t_L TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
}
set tied_high {NOR2* OAI21* OAI22*}

proc spare_stem {master} {
  string map {_ASAP7_75t_ _} $master
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_on_row {rows core row_height x y} {
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  if {![dict exists $rows $row_y]} { return 0 }
  foreach row [dict get $rows $row_y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax]} { return 1 }
  }
  return 0
}

# Cells on the bin map. Global placement leaves a few cells between rows, over the tiles'
# halos, where no pool can go and from where legalization takes them to the nearest row: those
# are left off the map, which the rows cover anyway.
set bins [dict create]
set controls [dict create]
set registers {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {*TAPCELL*} [$master getName]]} continue
  lassign [spare_centre $inst] x y
  if {[$master isSequential]} {
    lappend registers [list $x $y $inst]
    if {[string match SDFH* [$master getName]]} {
      lappend scan_flops [list $x $y $inst]
    }
  }
  if {![spare_on_row $rows $core $row_height $x $y]} continue
  set key [list [expr {($x - [$core xMin]) / $spare_bin}] [expr {($y - [$core yMin]) / $spare_bin}]]
  dict incr bins $key
  foreach pattern $spare_control {
    if {[string match $pattern [$inst getName]]} {
      dict incr controls $key
      break
    }
  }
}
if {![dict size $controls]} {
  error "spare_pools: no cell matches SPARE_CONTROL ($spare_control)"
}

# Bins a pool can serve: a Manhattan diamond, less the pool's own half width and a bin's spread
set pool_half [expr {round(1.6 * $dbu)}]
proc spare_diamond {radius} {
  set offsets {}
  for {set dx -$radius} {$dx <= $radius} {incr dx} {
    set span [expr {$radius - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      lappend offsets [list $dx $dy]
    }
  }
  return $offsets
}
set cover_offsets [spare_diamond [expr {int(($spare_reach - $pool_half - $spare_bin) / $spare_bin)}]]

# The densest bins (the multiplier's arrays) take no pool
set counts [lsort -integer [dict values $bins]]
set crowded [lindex $counts [expr {int(0.9 * ([llength $counts] - 1))}]]

# Repair and the tree add cells after this, anywhere on the rows, so every bin on a row is to be
# reached, and one with cells weighs more
foreach key [dict keys $bins] {
  dict incr bins $key
}
incr crowded
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $spare_bin} {
    set key [list [expr {($x - [$core xMin]) / $spare_bin}] [expr {([$box yMin] - [$core yMin]) / $spare_bin}]]
    if {![dict exists $bins $key]} {
      dict set bins $key 1
    }
  }
}

proc spare_pick {weights offsets crowded bins} {
  set best {}
  set best_score 0
  foreach key [lsort -dictionary [dict keys $bins]] {
    if {[dict get $bins $key] > $crowded} continue
    lassign $key i j
    set score 0
    foreach offset $offsets {
      set other [list [expr {$i + [lindex $offset 0]}] [expr {$j + [lindex $offset 1]}]]
      if {[dict exists $weights $other]} {
        incr score [dict get $weights $other]
      }
    }
    if {$score > $best_score} {
      set best $key
      set best_score $score
    }
  }
  if {$best eq "" && $crowded < 1e9} {
    return [spare_pick $weights $offsets 1e9 $bins]
  }
  return $best
}

# The best candidate among those that reach one bin: the southernmost still uncovered, so that
# the pools follow a strip from its end instead of leaving gaps between them. Of those, the one
# that reaches most of that row of bins across the strip, then the one that covers most cells.
proc spare_pick_from {start weights offsets crowded bins} {
  lassign $start i j
  set frontier {}
  foreach key [dict keys $weights] {
    if {[lindex $key 1] == $j} { lappend frontier [lindex $key 0] }
  }
  set best {}
  set best_score {0 0}
  foreach pass {1 2} {
    foreach offset $offsets {
      set key [list [expr {$i + [lindex $offset 0]}] [expr {$j + [lindex $offset 1]}]]
      if {![dict exists $bins $key] || ($pass == 1 && [dict get $bins $key] > $crowded)} continue
      lassign $key ci cj
      set across 0
      foreach fi $frontier {
        if {abs($fi - $ci) + abs($j - $cj) <= [lindex $offsets end 0]} { incr across }
      }
      set score 0
      foreach other_offset $offsets {
        set other [list [expr {$ci + [lindex $other_offset 0]}] [expr {$cj + [lindex $other_offset 1]}]]
        if {[dict exists $weights $other]} {
          incr score [dict get $weights $other]
        }
      }
      if {$across > [lindex $best_score 0] || ($across == [lindex $best_score 0] && $score > [lindex $best_score 1])} {
        set best $key
        set best_score [list $across $score]
      }
    }
    if {$best ne ""} break
  }
  return $best
}

proc spare_cover {weights key offsets} {
  lassign $key i j
  foreach offset $offsets {
    dict unset weights [list [expr {$i + [lindex $offset 0]}] [expr {$j + [lindex $offset 1]}]]
  }
  return $weights
}

# Targets: a regular grid (SPARE_GRID columns and lines) where the outline is open, or else
# control registers first and then the rest, bin by bin, where the rows are strips
set targets {}
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
  lassign $::env(SPARE_GRID) columns lines
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list \
        [expr {[$core xMin] + round(([$core dx] * ($column + 0.5)) / $columns)}] \
        [expr {[$core yMin] + round(([$core dy] * ($line + 0.5)) / $lines)}]]
    }
  }
  puts "spare_pools: [llength $targets] pools on a $columns by $lines grid"
} else {
  set keys {}
  set weights $controls
  while {[dict size $weights]} {
    set key [spare_pick $weights $cover_offsets $crowded $bins]
    if {$key eq ""} break
    lappend keys $key
    set weights [spare_cover $weights $key $cover_offsets]
  }
  set control_pools [llength $keys]
  set weights $bins
  foreach key $keys {
    set weights [spare_cover $weights $key $cover_offsets]
  }
  while {[dict size $weights]} {
    set key [spare_pick_from [lindex [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $weights]]] 0] \
      $weights $cover_offsets $crowded $bins]
    if {$key eq ""} {
      error "spare_pools: [dict size $weights] bins are out of reach of every candidate"
    }
    lappend keys $key
    set weights [spare_cover $weights $key $cover_offsets]
  }
  foreach key $keys {
    lassign $key i j
    lappend targets [list [expr {[$core xMin] + $i * $spare_bin + $spare_bin / 2}] \
      [expr {[$core yMin] + $j * $spare_bin + $spare_bin / 2}]]
  }
  puts "spare_pools: [llength $targets] pools, $control_pools beside control registers"
}

# Sites taken by fixed cells, row by row
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc spare_row_at {rows y x0 x1} {
  if {![dict exists $rows $y]} { return "" }
  foreach row [dict get $rows $y] {
    set box [$row getBBox]
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} { return $row }
  }
  return ""
}

proc spare_free {taken y x0 x1} {
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
  }
  return 1
}

# Row widths of a pool
set row_widths {}
foreach names $pool_rows {
  set width 0
  foreach name $names {
    incr width [[$db findMaster $name] getWidth]
  }
  lappend row_widths $width
}
set pool_width [tcl::mathfunc::max {*}$row_widths]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Places around a target, nearest first: up to 15 rows and 40 steps of four sites either way
set moves {}
for {set dy -15} {$dy <= 15} {incr dy} {
  for {set dx -40} {$dx <= 40} {incr dx} {
    lappend moves [list [expr {abs($dx) * 4 * $site_width + abs($dy) * $row_height}] $dx $dy]
  }
}
set moves [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $moves]]]

# Four rows of the pool's width, as near the target as free sites allow, out of the crowded
# bins where possible, and within SPARE_SLACK of a grid point
set slack [expr {[info exists ::env(SPARE_SLACK)] ? $::env(SPARE_SLACK) * $dbu : 1e9}]
proc spare_fits {x y} {
  upvar rows rows taken taken pool_width pool_width row_height row_height
  upvar pool_rows pool_rows
  set placed {}
  for {set line 0} {$line < [llength $pool_rows]} {incr line} {
    set row_y [expr {$y + $line * $row_height}]
    set row [spare_row_at $rows $row_y $x [expr {$x + $pool_width}]]
    if {$row eq "" || ![spare_free $taken $row_y $x [expr {$x + $pool_width}]]} { return "" }
    lappend placed $row
  }
  return $placed
}

proc spare_place {target} {
  upvar rows rows taken taken core core spare_bin spare_bin pool_width pool_width row_height row_height \
    site_width site_width moves moves bins bins crowded crowded slack slack pool_rows pool_rows
  lassign $target cx cy
  set cx [expr {min([$core xMax] - $pool_width / 2, max([$core xMin] + $pool_width / 2, $cx))}]
  set cy [expr {min([$core yMax] - 2 * $row_height, max([$core yMin] + $row_height, $cy))}]
  set y0 [expr {[$core yMin] + (($cy - [$core yMin]) / $row_height - 1) * $row_height}]
  set x0 [expr {[$core xMin] + (($cx - $pool_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set fallback ""
  foreach move $moves {
    lassign $move distance dx dy
    if {$distance > $slack} break
    set x [expr {$x0 + $dx * 4 * $site_width}]
    set y [expr {$y0 + $dy * $row_height}]
    set placed [spare_fits $x $y]
    if {$placed eq ""} continue
    set key [list [expr {($x + $pool_width / 2 - [$core xMin]) / $spare_bin}] \
      [expr {($y + $row_height - [$core yMin]) / $spare_bin}]]
    if {[dict exists $bins $key] && [dict get $bins $key] > $crowded} {
      if {$fallback eq ""} { set fallback [list $x $y $placed] }
      continue
    }
    set fallback [list $x $y $placed]
    break
  }
  if {$fallback eq ""} {
    error "spare_pools: no free sites within reach of the point ($cx, $cy) in database units"
  }
  lassign $fallback x y placed
  for {set line 0} {$line < [llength $pool_rows]} {incr line} {
    dict lappend taken [expr {$y + $line * $row_height}] [list $x [expr {$x + $pool_width}]]
  }
  return $fallback
}

proc spare_nearest {entries x y} {
  set best ""
  set best_distance 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $entry 2]
      set best_distance $distance
    }
  }
  return $best
}

# Pools, numbered south to north and west to east
set places {}
foreach target $targets {
  lappend places [spare_place $target]
}
set places [lsort -integer -index 0 $places]
set places [lsort -integer -index 1 $places]

set index 0
set cells 0
foreach place $places {
  lassign $place x y pool_row_list
  set prefix [format spare_%02d $index]
  set tie_lo [odb::dbNet_create $block ${prefix}_tie_lo]
  set tie_hi [odb::dbNet_create $block ${prefix}_tie_hi]
  set spares {}
  foreach names $pool_rows row $pool_row_list {
    set cursor $x
    set row_y [[$row getBBox] yMin]
    foreach name $names {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master "${prefix}_[spare_stem $name]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      lappend spares $inst
      incr cells
    }
  }

  foreach inst $spares {
    set name [[$inst getMaster] getName]
    if {[string match TIEHI* $name]} {
      [$inst findITerm H] connect $tie_hi
    } elseif {[string match TIELO* $name]} {
      [$inst findITerm L] connect $tie_lo
    } elseif {[string match SDFH* $name]} {
      lassign [spare_centre $inst] fx fy
      set clock_from [spare_nearest $registers $fx $fy]
      set enable_from [spare_nearest $scan_flops $fx $fy]
      [$inst findITerm CLK] connect [[$clock_from findITerm CLK] getNet]
      [$inst findITerm SE] connect [[$enable_from findITerm SE] getNet]
      [$inst findITerm D] connect $tie_lo
    } else {
      set tie $tie_lo
      foreach pattern $tied_high {
        if {[string match $pattern $name]} { set tie $tie_hi }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }
    if {![string match SDFH* $name]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_lo setDoNotTouch 1
  $tie_hi setDoNotTouch 1
  puts [format "spare_pools: %s at (%.2f, %.2f) um" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}
puts "spare_pools: $cells spare cells in $index pools"

global_connect
