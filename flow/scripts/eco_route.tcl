# Routes the changed nets of a metal-only ECO and holds every other wire as drawn

foreach name {ECO_TECH_LEF ECO_LEFS ECO_DEF_IN ECO_NETS ECO_MIN_LAYER ECO_MAX_LAYER ECO_DEF_ROUTED
              ECO_DRC_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_route: $name is not set"
  }
}

proc fail_with_list {message items} {
  foreach item $items {
    puts "eco_route:   $item"
  }
  error "eco_route: $message ([llength $items])"
}

# A net's wire as plain shapes, {layer xlo ylo xhi yhi direction} for wires and patches (direction
# as odb numbers it, 0 for none, 1 horizontal, 2 vertical) and {via name x y} for vias. It follows
# odb's own shape iterator, so the rectangles are those that the DEF describes, with the default
# extension of half the width, explicit extensions, rule widths and RECT patches.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set half_width 0
  set rule_width 0
  set points 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
        || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set half_width [expr {[$layer getWidth] / 2}]
      set points 0
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      error "eco_route: net [[$wire getNet] getName] has a junction in its wire, which this script\
        does not decode"
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set half_width [expr {[[$decoder getRule] getWidth] / 2}]
      set rule_width 1
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
        set has_ext 1
      } else {
        lassign [$decoder getPoint] x y
        set ext 0
        set has_ext 0
      }
      if {[incr points] == 1} {
        lassign [list $x $y $ext $has_ext] prev_x prev_y prev_ext prev_has_ext
        continue
      }
      if {$x == $prev_x && $y == $prev_y} {
        # A repeated point sets or cancels an extension, or else draws a square of the width
        if {$has_ext} {
          lassign [list $ext 1] prev_ext prev_has_ext
          continue
        }
        if {$prev_has_ext} {
          lassign [list 0 0] prev_ext prev_has_ext
          continue
        }
        lappend shapes [list [$layer getName] [expr {$x - $half_width}] [expr {$y - $half_width}] \
          [expr {$x + $half_width}] [expr {$y + $half_width}] 0]
        continue
      }
      set begin_ext [expr {$prev_has_ext ? $prev_ext : $half_width}]
      set end_ext [expr {$has_ext ? $ext : $half_width}]
      if {$x == $prev_x} {
        if {$y > $prev_y} {
          set ylo [expr {$prev_y - $begin_ext}]
          set yhi [expr {$y + $end_ext}]
        } else {
          set ylo [expr {$y - $end_ext}]
          set yhi [expr {$prev_y + $begin_ext}]
        }
        lappend shapes [list [$layer getName] [expr {$x - $half_width}] $ylo \
          [expr {$x + $half_width}] $yhi 2]
      } else {
        if {$x > $prev_x} {
          set xlo [expr {$prev_x - $begin_ext}]
          set xhi [expr {$x + $end_ext}]
        } else {
          set xlo [expr {$x - $end_ext}]
          set xhi [expr {$prev_x + $begin_ext}]
        }
        lappend shapes [list [$layer getName] $xlo [expr {$y - $half_width}] $xhi \
          [expr {$y + $half_width}] 1]
      }
      lassign [list $x $y $ext $has_ext] prev_x prev_y prev_ext prev_has_ext
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lappend shapes [list via [$via getName] $prev_x $prev_y]
      if {[$layer getName] eq [[$via getBottomLayer] getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      if {!$rule_width} {
        set half_width [expr {[$layer getWidth] / 2}]
      }
      lassign {0 0} prev_ext prev_has_ext
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # The decoder's rectangle has no Tcl binding: its four offsets are the operands from here on
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dxlo dylo dxhi dyhi
      lappend shapes [list [$layer getName] [expr {$prev_x + $dxlo}] [expr {$prev_y + $dylo}] \
        [expr {$prev_x + $dxhi}] [expr {$prev_y + $dyhi}] 0]
    }
  }
  return $shapes
}

# Connectivity of a routed net: its wires, vias and terminal shapes joined where they touch on a
# layer. Returns the terminals that the largest group does not reach.
proc find_root {parents item} {
  while {[lindex $parents $item] != $item} {
    set item [lindex $parents $item]
  }
  return $item
}

proc open_terminals {net} {
  set tech [ord::get_db_tech]
  set boxes {}
  set owners {}
  set terminals {}
  set item 0
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [[ord::get_db_block] findVia $name]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            lappend owners $item
          }
        }
      } else {
        lappend boxes [lrange $shape 0 4]
        lappend owners $item
      }
      incr item
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend owners $item
    }
    lappend terminals [list $item [$iterm getName]]
    incr item
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax]]
        lappend owners $item
      }
    }
    lappend terminals [list $item "PIN [$bterm getName]"]
    incr item
  }

  set parents {}
  for {set index 0} {$index < $item} {incr index} {
    lappend parents $index
  }
  set count [llength $boxes]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $boxes $first] layer axlo aylo axhi ayhi
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $boxes $second] other bxlo bylo bxhi byhi
      if {$layer ne $other || $bxlo > $axhi || $axlo > $bxhi || $bylo > $ayhi || $aylo > $byhi} {
        continue
      }
      set root_a [find_root $parents [lindex $owners $first]]
      set root_b [find_root $parents [lindex $owners $second]]
      if {$root_a != $root_b} {
        lset parents $root_a $root_b
      }
    }
  }

  set groups [dict create]
  foreach terminal $terminals {
    dict lappend groups [find_root $parents [lindex $terminal 0]] [lindex $terminal 1]
  }
  set largest {}
  dict for {root names} $groups {
    if {[llength $names] > [llength $largest]} {
      set largest $names
    }
  }
  set open {}
  foreach terminal $terminals {
    if {[lindex $terminal 1] ni $largest} {
      lappend open [lindex $terminal 1]
    }
  }
  return $open
}

# Scratch session from the patched DEF. A session from the routed database crashes in this flow.
read_lef $::env(ECO_TECH_LEF)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set start [clock seconds]

# Changed nets
set changed {}
set emptied {}
set problems {}
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "$name: not in $::env(ECO_DEF_IN)"
  } elseif {[dict exists $changed $name]} {
    lappend problems "$name: listed twice"
  } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    lappend problems "$name: a supply or special net"
  } elseif {[$net getWire] ne "NULL"} {
    lappend problems "$name: still has wiring in the patched DEF"
  } elseif {[$net getITermCount] + [$net getBTermCount] < 2} {
    # A net that the change emptied, or left with its driver alone, keeps no wire. A load left
    # without a driver is an error of the patch.
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    if {$loads} {
      lappend problems "$name: a load with nothing to drive it"
    } else {
      lappend emptied $name
    }
  } else {
    dict set changed $name $net
  }
}
close $channel
if {[llength $problems] > 0} {
  fail_with_list "changed nets that cannot be routed" $problems
}
if {[dict size $changed] == 0} {
  error "eco_route: $::env(ECO_NETS) names no net"
}
puts "eco_route: [dict size $changed] changed nets to route"
foreach name $emptied {
  puts "eco_route: $name keeps no wire: the change left it no load"
}

# Global routing of the changed nets alone, while every other net still has its regular wires.
# OpenROAD's global router takes special wires as blockages on supply nets only, so after the
# step below it would see an empty grid. The held wires block the tracks that they use, and no
# layer adjustment is set on top of them.
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0
dict for {name net} $changed {
  grt::add_net_to_route $net
}
global_route -verbose
set problems {}
dict for {name net} $changed {
  if {[llength [$net getGuides]] == 0} {
    lappend problems $name
  }
}
if {[llength $problems] > 0} {
  fail_with_list "changed nets without a global route" $problems
}

# Every other net becomes special, its wires special wires of exactly the same shapes. The
# detailed router never rips up a special wire, where it moves regular ones, FIXED included.
# Shapes are typed COREWIRE because the router extends the ends of an untyped special wire by
# half its width.
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        set via [[ord::get_db_tech] findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        lassign $shape layer xlo ylo xhi yhi direction
        if {$direction == 0 && ($xhi - $xlo) % 2 == 1 && ($yhi - $ylo) % 2 == 1} {
          error "eco_route: net [$net getName] has a patch of odd width and height on $layer,\
            which the router cannot hold"
        }
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $xlo $ylo $xhi $yhi \
          COREWIRE $direction
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held as special wires ($held_shapes shapes)"

# Detailed routing of the changed nets
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
set violations [detailed_route_num_drvs]

# No violation, and every changed net routed and closed
set problems {}
if {$violations > 0} {
  lappend problems "$violations routing violations, see $::env(ECO_DRC_REPORT)"
}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    lappend problems "$name: not routed"
    continue
  }
  set open [open_terminals $net]
  if {[llength $open] > 0} {
    lappend problems "$name: open at [join $open {, }]"
  }
}
if {[llength $problems] > 0} {
  fail_with_list "the changed nets are not routed clean" $problems
}

write_def $::env(ECO_DEF_ROUTED)
dict for {name net} $changed {
  set wires 0
  set vias 0
  set layers {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      incr vias
    } else {
      incr wires
      lappend layers [lindex $shape 0]
    }
  }
  puts [format "eco_route:   %-40s %3d wires %3d vias on %s" $name $wires $vias \
    [join [lsort -unique $layers] " "]]
}
puts "eco_route: [dict size $changed] nets routed with no violation in\
  [expr {[clock seconds] - $start}] s"
