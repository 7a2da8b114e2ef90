# Tile stack and port pins of the column

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set row_h [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Tiles, south to north by their index
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 8} {
  error "column_floorplan: expected 8 tiles, found [llength $tiles]"
}

set master [[lindex $tiles 0] getMaster]
set tile_w [expr {[$master getWidth] / double($dbu)}]
set tile_h [expr {[$master getHeight] / double($dbu)}]

# Tile pitch on the common grid of the horizontal pin layers' tracks, so that every tile's pins
# sit on tracks alike and every channel is the same
proc column_track_pitch {block layer} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lindex [$grid getGridPatternY 0] 2
}
proc column_gcd {a b} { expr {$b == 0 ? $a : [column_gcd $b [expr {$a % $b}]]} }
set step 1
foreach layer {M4 M6} {
  set p [column_track_pitch $block $layer]
  set step [expr {$step * $p / [column_gcd $step $p]}]
}
set step [expr {$step / double($dbu)}]
set pitch [expr {round(($tile_h + $::env(COLUMN_CHANNEL)) / $step) * $step}]
set y_first [expr {$core_y0 + round(($::env(COLUMN_SOUTH_BAND) - $core_y0) / $row_h) * $row_h}]
set x_tile $::env(COLUMN_WEST_STRIP)
puts "column_floorplan: tile ${tile_w} x ${tile_h} um, pitch $pitch um, channel [expr {$pitch - $tile_h}] um"

set k 0
foreach inst $tiles {
  place_macro -macro_name [$inst getName] -location [list $x_tile [expr {$y_first + $k * $pitch}]] -orientation R0
  $inst setPlacementStatus FIRM
  incr k
}
set north [expr {[[[lindex $tiles end] getBBox] yMax] / double($dbu)}]
puts "column_floorplan: north band [expr {$die_h - $north}] um"


# The tile pin that a port reaches through its staging register: forward from an input, backward
# from an output, at most four cells deep.
proc column_tile_pin {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 5} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set is_input [$iterm isInputSignal]
        if {$forward != $is_input} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return $iterm
        }
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
          if {[$other getMTerm] eq [$iterm getMTerm]} continue
          if {$forward && [$other isOutputSignal]} { lappend next [$other getNet] }
          if {!$forward && [$other isInputSignal] && [[$other getMTerm] getName] ne "CLK"} { lappend next [$other getNet] }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc column_pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
}

proc column_place_port {bterm layer x y} {
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
}

# West operands and east results, each in front of the tile pin that it reaches
set others {}
set casc_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^(op_|res_|casc_)} $name]} {
    lappend others $bterm
    continue
  }
  set iterm [column_tile_pin $bterm]
  if {$iterm eq ""} {
    error "column_floorplan: $name reaches no tile pin"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [column_pin_layer $iterm]
  switch -regexp $name {
    {^op_}       { column_place_port $bterm $layer 0 $y }
    {^res_}      { column_place_port $bterm $layer $die_w $y }
    {^casc_in}   { column_place_port $bterm $layer $x 0; lappend casc_x $x }
    {^casc_out}  { column_place_port $bterm $layer $x $die_h }
  }
}

# South edge: clocks, reset and scan ports west of the cascade, AHB-Lite east of it
set casc_lo [expr {[tcl::mathfunc::min {*}$casc_x] - 1.0}]
set casc_hi [expr {[tcl::mathfunc::max {*}$casc_x] + 1.0}]
set west_ports {}
set east_ports {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $others] {
  if {[string match ahb_* [$bterm getName]]} {
    lappend east_ports $bterm
  } elseif {![string match *_clk [$bterm getName]]} {
    lappend west_ports $bterm
  }
}

# Clock ports nearest the middle, where the root sits
foreach bterm $others {
  if {[string match *_clk [$bterm getName]]} {
    lappend west_ports $bterm
  }
}
proc column_spread {bterms x_lo x_hi} {
  set step [expr {($x_hi - $x_lo) / ([llength $bterms] + 1)}]
  set x $x_lo
  foreach bterm $bterms {
    set x [expr {$x + $step}]
    column_place_port $bterm M5 $x 0
  }
}
column_spread $west_ports 1.0 $casc_lo
column_spread $east_ports $casc_hi [expr {$die_w - 1.0}]
