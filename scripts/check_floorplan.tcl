# Holds a placed or routed tile (DEF) and the flow's settings to the floorplan and scan targets.
# Usage: openroad -exit scripts/check_floorplan.tcl, with TILE_DEF naming the DEF.
# Exits 1 if any check fails.

set root [file dirname [file dirname [file normalize [info script]]]]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_def $::env(TILE_DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

# A make variable as the flow's configuration sets it
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*)\$" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $unit}]
set die_height [expr {[$die dy] / $unit}]
set middle [expr {([$core yMin] + [$core yMax]) / 2 / $unit}]

# Outline: twice as wide as high, core in whole rows
set ratio [expr {$die_width / $die_height}]
check outline [expr {abs($ratio - 2.0) < 0.01}] [format "die %.3f x %.3f um, ratio %.3f" $die_width $die_height $ratio]
set rows [expr {[$core dy] / 270.0}]
check rows [expr {abs($rows - round($rows)) < 1e-6}] [format "core height %.3f rows" $rows]

# Utilization: cells over the core, from the starting 54% to what repair may add
set cell_area 0.0
set cells 0
set slvt 0
set outside {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ICG)} $name]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [expr {100 * $cell_area / ([$core dx] / $unit * [$core dy] / $unit)}]
check utilization [expr {$utilization >= 53.5 && $utilization <= 62.0}] [format "%.1f%% of the core (53.5 to 62)" $utilization]
check slvt [expr {$slvt <= 0.32 * $cells}] [format "%d of %d cells (%.1f%%) are SLVT, 32%% at most" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
check keepout [expr {![llength $outside]}] "[llength $outside] cells outside the core [lrange $outside 0 4]"
check scan_flops [expr {$flops > 0 && ![llength $plain_flops]}] "$flops scan flops, [llength $plain_flops] others [lrange $plain_flops 0 4]"

# Pins: edge, layer and half
proc pin_place {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || ![llength [$port getBPins]]} {
    return {}
  }
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getName]
}

proc edge_of {place} {
  lassign $place x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  return inside
}

proc expect_pins {label names edge layers half} {
  global middle unit
  set wrong {}
  foreach name $names {
    set place [pin_place $name]
    if {![llength $place]} {
      lappend wrong "$name unplaced"
      continue
    }
    lassign $place x0 y0 x1 y1 layer
    set y [expr {($y0 + $y1) / 2 / $unit}]
    if {[edge_of $place] ne $edge || $layer ni $layers} {
      lappend wrong "$name [edge_of $place] $layer"
    } elseif {($half eq "south" && $y >= $middle) || ($half eq "north" && $y <= $middle)} {
      lappend wrong "$name in the wrong half"
    }
  }
  check pins/$label [expr {![llength $wrong]}] "[llength $names] pins, $edge [join $layers /] $half: [lrange $wrong 0 3]"
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

expect_pins operands_lower [concat [bus op_data 0 95] [bus op_ctrl 0 7] [bus cfg_block 0 9] coef_we\[0\]] west {M4 M6} south
expect_pins operands_upper [concat [bus op_data 96 191] [bus op_ctrl 8 15] [bus cfg_block 10 19] coef_we\[1\]] west {M4 M6} north
expect_pins coefficients [concat [bus coef_addr 0 3] [bus coef_data 0 26]] west {M4 M6} any
expect_pins results_lower [bus res_data 0 73] east {M4 M6} south
expect_pins results_upper [bus res_data 74 147] east {M4 M6} north
expect_pins chain_in [bus casc_in 0 63] south {M5} any
expect_pins chain_out [bus casc_out 0 63] north {M5} any
expect_pins control {clk rst_n cfg_rst_n scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]} south {M5} any

# Chain pins line up across the channel, over the east half where the accumulators are
set misaligned {}
for {set bit 0} {$bit < 64} {incr bit} {
  set in [pin_place "casc_in\[$bit\]"]
  set out [pin_place "casc_out\[$bit\]"]
  if {![llength $in] || ![llength $out] || [lindex $in 0] != [lindex $out 0] || [lindex $in 0] < [$die dx] / 2} {
    lappend misaligned $bit
  }
}
check pins/chain_x [expr {![llength $misaligned]}] "casc_in and casc_out bits at different x or west of the middle: [lrange $misaligned 0 7]"

# Clock, reset and scan pins near the south-west corner
set far {}
foreach name {clk rst_n cfg_rst_n scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
  set place [pin_place $name]
  if {[llength $place] && [lindex $place 2] / $unit > 15.0} {
    lappend far $name
  }
}
check pins/corner [expr {![llength $far]}] "control pins beyond 15 um of the west corner: $far"

# Supply pins on M6 only
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  set layers {}
  set shapes 0
  if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
  }
  check supply/$name [expr {$shapes > 0 && [lsort -unique $layers] eq "M6"}] "$shapes shapes on [lsort -unique $layers]"
}

# Scan chains: from scan_in[k] through the flops' SI and QN, past buffers, to scan_out[k]
proc next_stage {net seen_name} {
  upvar $seen_name seen
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![info exists seen([$inst getName])]} {
        set seen([$inst getName]) 1
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

set chain_lengths {}
set in_chains 0
foreach chain {0 1} {
  array unset seen
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set heights($chain) {}
  set end ""
  while {1} {
    set next [next_stage $net seen]
    if {[llength $next] != 1} {
      set end "[llength $next] successors after $length flops ([lmap entry $next {expr {[lindex $entry 0] eq "flop" ? [[lindex $entry 1] getName] : [lindex $entry 1]}}])"
      break
    }
    lassign [lindex $next 0] kind what
    if {$kind eq "port"} {
      set end $what
      break
    }
    incr length
    lappend heights($chain) [expr {([[$what getBBox] yMin] + [[$what getBBox] yMax]) / 2 / $unit}]
    set net [[$what findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} {
      set end "open after $length flops"
      break
    }
  }
  lappend chain_lengths $length
  incr in_chains $length
  check chain/$chain [expr {$end eq "scan_out\[$chain\]"}] "$length flops to $end"
}

# Chain 0 takes the south flops and chain 1 the north ones, up to what legalization moved
set overlap 1e9
if {[llength $heights(0)] && [llength $heights(1)]} {
  set overlap [expr {[tcl::mathfunc::max {*}$heights(0)] - [tcl::mathfunc::min {*}$heights(1)]}]
}
check chain/split [expr {$overlap <= 2.0}] [format "south chain reaches %.2f um above the north chain's lowest flop (2 at most)" $overlap]
check chain/all [expr {$in_chains == $flops && abs([lindex $chain_lengths 0] - [lindex $chain_lengths 1]) <= 1}] \
  "$in_chains of $flops scan flops in the chains, lengths $chain_lengths"

# Scan enable reaches every SE pin through buffers and pairs of inverters
array unset seen
set reached 0
set inverted 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry current parity
  foreach iterm [$current getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      if {$parity} {
        incr inverted
      } else {
        incr reached
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![info exists seen([$inst getName])]} {
      set seen([$inst getName]) 1
      lappend pending [list [[$inst findITerm Y] getNet] [expr {[regexp {^(CK)?INV} $master] ? !$parity : $parity}]]
    }
  }
}
check scan_enable [expr {$reached == $flops}] "scan_en reaches $reached of $flops SE pins, $inverted inverted"

# Routing layers: signal wires on M1 to M6 only, read from the DEF's regular nets
set high {}
set handle [open $::env(TILE_DEF)]
set section ""
set net ""
while {[gets $handle line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)\M} $line -> section]} continue
  if {$section ne "NETS"} continue
  regexp {^\s*-\s+(\S+)} $line -> net
  if {[regexp {\m(?:ROUTED|NEW)\s+(M7|M8|M9|Pad)\M} $line]} {
    lappend high $net
  }
}
close $handle
set high [lsort -unique $high]
check routing_layers [expr {![llength $high]}] "[llength $high] signal nets above M6 [lrange $high 0 4]"

# Flow settings
set config $root/flow/mac_tile/config.mk
check settings/utilization [expr {[setting $config TILE_UTILIZATION] == 0.54}] "TILE_UTILIZATION [setting $config TILE_UTILIZATION]"
check settings/top_layer [expr {[setting $config MAX_ROUTING_LAYER] eq "M6"}] "MAX_ROUTING_LAYER [setting $config MAX_ROUTING_LAYER]"
check settings/corners [expr {[setting $config CORNERS] eq "slow fast"}] "CORNERS [setting $config CORNERS]"
set placed_die [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
set placed_core [list [expr {[$core xMin] / $unit}] [expr {[$core yMin] / $unit}] [expr {[$core xMax] / $unit}] [expr {[$core yMax] / $unit}]]
set outline_differs 0
foreach {name placed} [list DIE_AREA $placed_die CORE_AREA $placed_core] {
  set frozen [setting $config $name]
  if {[llength $frozen] != 4} {
    set outline_differs 1
    continue
  }
  foreach a $frozen b $placed {
    if {abs($a - $b) > 0.0005} {
      set outline_differs 1
    }
  }
}
check settings/outline [expr {!$outline_differs}] "die [format {%.3f %.3f %.3f %.3f} {*}$placed_die], frozen [setting $config DIE_AREA]; core [format {%.3f %.3f %.3f %.3f} {*}$placed_core], frozen [setting $config CORE_AREA]"
set barred [setting $root/tools/tools.mk TILE_DONT_USE]
check settings/no_scan_twin [expr {[string match {*DFFHQx4*} $barred]}] "barred cells: $barred"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
