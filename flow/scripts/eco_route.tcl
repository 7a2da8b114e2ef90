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

# Keep-out around the clock nets. Held as special wires below, a clock net loses the spacing of its
# non-default rule, and a new wire may take the very next track beside a trunk. Every shape of a
# clock net (USE CLOCK) on the routing layers of the change gets an obstruction one pitch wider on
# each side, so a new wire keeps at least one free track from it; where the next track but one is
# taken, the spacing to the obstruction is the layer's own. A clock net with a non-default rule (the
# trunk and the tree's roots) keeps the layers two routing levels above and below free under its
# footprint as well, since a new wire there runs along it. The obstructions stay in this session:
# only the changed nets' wiring leaves it. Near a changed net's terminals the lower two layers keep
# no obstruction, so that the pins of the spares, which sit beside the pool's clocked spare flops,
# stay reachable.
set ::keep_out_layers {}
set ::keep_out_levels {}
set in_range 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(ECO_MIN_LAYER)} {
    set in_range 1
  }
  if {$in_range} {
    dict set ::keep_out_layers [$layer getName] $layer
    dict set ::keep_out_levels [$layer getRoutingLevel] $layer
  }
  if {[$layer getName] eq $::env(ECO_MAX_LAYER)} {
    break
  }
}
if {![dict exists $::keep_out_layers $::env(ECO_MAX_LAYER)]} {
  error "eco_route: no routing layers from $::env(ECO_MIN_LAYER) to $::env(ECO_MAX_LAYER)"
}
set pin_layers [lrange [dict keys $::keep_out_layers] 0 1]
set pin_clearance [expr {[$block getDbUnitsPerMicron] / 2}]
set pin_boxes {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      lappend pin_boxes [list [expr {[$rect xMin] - $pin_clearance}] [expr {[$rect yMin] - $pin_clearance}] \
        [expr {[$rect xMax] + $pin_clearance}] [expr {[$rect yMax] + $pin_clearance}]]
    }
  }
}
proc near_changed_pin {pin_boxes xlo ylo xhi yhi} {
  foreach box $pin_boxes {
    lassign $box pxlo pylo pxhi pyhi
    if {$xlo <= $pxhi && $pxlo <= $xhi && $ylo <= $pyhi && $pylo <= $yhi} {
      return 1
    }
  }
  return 0
}
set clock_nets 0
set rule_nets 0
set keep_outs 0
set left_open 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  incr clock_nets
  set boxes {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      set via [[ord::get_db_tech] findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    } else {
      lappend boxes [lrange $shape 0 4]
    }
  }
  # A net with a non-default rule (the trunk and the tree's root nets) also keeps the layers two
  # levels above and below free under its footprint: they run in its direction, and a new wire
  # there runs beside it on its whole length. The layers between are crossed, not run along.
  set levels {0}
  if {[$net getNonDefaultRule] ne "NULL"} {
    set levels {0 -2 2}
    incr rule_nets
  }
  foreach box $boxes {
    lassign $box layer_name xlo ylo xhi yhi
    set level [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
    foreach offset $levels {
      if {![dict exists $::keep_out_levels [expr {$level + $offset}]]} {
        continue
      }
      set layer [dict get $::keep_out_levels [expr {$level + $offset}]]
      set pitch [$layer getPitch]
      lassign [list [expr {$xlo - $pitch}] [expr {$ylo - $pitch}] [expr {$xhi + $pitch}] \
        [expr {$yhi + $pitch}]] bxlo bylo bxhi byhi
      if {[$layer getName] in $pin_layers && [near_changed_pin $pin_boxes $bxlo $bylo $bxhi $byhi]} {
        incr left_open
        continue
      }
      odb::dbObstruction_create $block $layer $bxlo $bylo $bxhi $byhi
      incr keep_outs
    }
  }
}
if {$clock_nets == 0} {
  error "eco_route: no routed clock net (USE CLOCK) in $::env(ECO_DEF_IN)"
}
puts "eco_route: $keep_outs keep-out boxes around $clock_nets clock nets ($rule_nets with a non-default\
  rule), $left_open left open beside the changed nets' pins on [join $pin_layers { and }]"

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

# The router's last check covers the whole block, the keep-out boxes too, which overlap the held
# wires beside the clock nets. Those pairs, a held net and a keep-out box, are of this session
# alone: the boxes never leave it. Any other violation, one that names a changed net above all,
# fails. The report is read whole, and its count must be the router's.
proc read_violations {path} {
  set entries {}
  set channel [open $path]
  set entry {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      if {$entry ne {}} {
        lappend entries $entry
      }
      set entry [dict create type $type srcs {} where {}]
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
      if {$entry eq {}} {
        error "eco_route: sources before a violation type in $path"
      }
      dict set entry srcs [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {^bbox = (.*)$} $line -> where]} {
      if {$entry eq {}} {
        error "eco_route: a box before a violation type in $path"
      }
      dict set entry where $where
    } elseif {$line ne ""} {
      error "eco_route: unparsed line in $path: $line"
    }
  }
  close $channel
  if {$entry ne {}} {
    lappend entries $entry
  }
  return $entries
}

set problems {}
set session_only 0
if {$violations > 0} {
  set entries [read_violations $::env(ECO_DRC_REPORT)]
  if {[llength $entries] != $violations} {
    lappend problems "the router counts $violations violations and $::env(ECO_DRC_REPORT) holds\
      [llength $entries]"
  }
  foreach entry $entries {
    set sources [dict get $entry srcs]
    set held_nets 0
    set boxes 0
    foreach source $sources {
      if {$source eq "obstruction:"} {
        incr boxes
      } elseif {[string match net:* $source] && ![dict exists $changed [string range $source 4 end]]} {
        incr held_nets
      }
    }
    if {[llength $sources] == 2 && $boxes == 1 && $held_nets == 1} {
      incr session_only
    } else {
      lappend problems "[dict get $entry type]: [join $sources { }] at [dict get $entry where]"
    }
  }
}
puts "eco_route: $session_only violations between a held wire and a keep-out box, which stay in\
  this session"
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
