# Scan chains, stitched by location after global placement. The flops are split at the median y:
# chain 0 takes the south half (block 2k), chain 1 the north half (block 2k+1). Each chain runs east
# through the lower part of its half and back west through the upper part, column by column, so it
# starts and ends near the scan pins at the south-west corner.

set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake through columns of 4 um, west to east or east to west
proc snake {flops direction} {
  set column_width [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set columns {}
  foreach flop $flops {
    lassign $flop x y
    dict lappend columns [expr {$x / $column_width}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set up 1
  foreach key $keys {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if {!$up} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set up [expr {!$up}]
  }
  return $order
}

# The net that a pin drives, made if the pin has none
proc driven_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A port buffer beside the pin of a port, for ports that the flow left without one
proc port_buffer {name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] \
    "[string map {[ _ ] {}} $name]_buffer"]
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [[$pin getBBox] xMin]))}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that feeds the loads of an input port, past its port buffer
proc port_load_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && [$iterm getMTerm] eq [$master findMTerm A]} {
      return [driven_net [$iterm getInst] Y]
    }
  }
  set buffer [port_buffer $name]
  [$buffer findITerm A] connect $net
  return [driven_net $buffer Y]
}

# Hang an output port on a chain's last net through its port buffer, which is made beside the
# pin if the port had none. Tied outputs can share one net: each port then gets a net of its own
# name, since a net named after one port but carrying another reads as two drivers in Verilog.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  if {[llength [$old getBTerms]] > 1} {
    foreach other [$old getBTerms] {
      if {[$other getName] ne [$old getName]} {
        $other disconnect
        $other connect [odb::dbNet_create $block [$other getName]]
      }
    }
    set old [$port getNet]
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        [$driver findITerm A] connect $net
        return
      }
      $iterm disconnect
    }
  }
  set buffer [port_buffer $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $old
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[location $inst] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

foreach chain {0 1} {
  set members [lindex $chains $chain]
  set split [expr {[llength $members] / 2}]
  set order [concat [snake [lrange $members 0 [expr {$split - 1}]] east] \
    [snake [lrange $members $split end] west]]

  set previous [port_load_net "scan_in\[$chain\]"]
  set length 0
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [driven_net $inst QN]
    incr length
  }
  drive_port "scan_out\[$chain\]" $previous
  puts "scan chain $chain: $length flops"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# Nets that the rewiring left without pins
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Port buffers made here join the supply nets only by the global connection rules
global_connect
