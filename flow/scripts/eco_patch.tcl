# Metal-only change on the routed release database: the patch's new gates are mapped onto free
# spares, pins are reconnected, and the wiring of every net that changed is removed for the router.
# Writes the patched DEF, the changed nets and the mapping of gates to spares.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# Patch lines: gate NAME MASTER | net NAME | pin INSTANCE-OR-GATE PIN NET | open INSTANCE PIN |
# redrive NET NEW-NET, which moves every load of NET but scan inputs and the patch's gates.
# NET may be tie_hi or tie_lo on an input (a gate's own pool's ties, or for a placed cell the
# nearest pool's), or @GATE/PIN, the net on a patch gate's own pin once it has its spare, or
# @INSTANCE/PIN, the net on that pin of the release database.
set gates [dict create]
set new_nets {}
set pins {}
set opens {}
set redrives {}
set patch [open $::env(ECO_PATCH)]
set number 0
while {[gets $patch line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {![llength $words]} continue
  switch -- [lindex $words 0] {
    gate {
      if {[llength $words] != 3} { error "eco_patch: line $number: gate NAME MASTER" }
      if {[$db findMaster [lindex $words 2]] eq "NULL"} { error "eco_patch: line $number: no master [lindex $words 2]" }
      dict set gates [lindex $words 1] [lindex $words 2]
    }
    net {
      if {[llength $words] != 2} { error "eco_patch: line $number: net NAME" }
      if {[$block findNet [lindex $words 1]] ne "NULL"} { error "eco_patch: line $number: net [lindex $words 1] exists" }
      lappend new_nets [lindex $words 1]
    }
    pin {
      if {[llength $words] != 4} { error "eco_patch: line $number: pin INSTANCE PIN NET" }
      lappend pins [lrange $words 1 3]
    }
    open {
      if {[llength $words] != 3} { error "eco_patch: line $number: open INSTANCE PIN" }
      lappend opens [lrange $words 1 2]
    }
    redrive {
      if {[llength $words] != 3} { error "eco_patch: line $number: redrive NET NEW-NET" }
      lappend redrives [lrange $words 1 2]
    }
    default { error "eco_patch: line $number: unknown statement [lindex $words 0]" }
  }
}
close $patch

# Net references by pin, resolved on the release database
proc eco_reference {name} {
  if {![string match @* $name]} { return $name }
  if {![regexp {^@(.+)/([^/]+)$} $name -> owner pin]} { error "eco_patch: bad reference $name" }
  # A patch gate's own pin is known once the gate has its spare (a spare flop's QN keeps its
  # scan net, which the new logic joins)
  if {[dict exists $::gates $owner]} { return $name }
  set inst [[ord::get_db_block] findInst $owner]
  if {$inst eq "NULL"} { error "eco_patch: no instance $owner" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_patch: $owner/$pin has no net" }
  return [[$iterm getNet] getName]
}
set pins [lmap entry $pins { list [lindex $entry 0] [lindex $entry 1] [eco_reference [lindex $entry 2]] }]
set redrives [lmap entry $redrives { list [eco_reference [lindex $entry 0]] [lindex $entry 1] }]

# Loads that a redrive moves, as pin statements
set redriven {}
foreach entry $redrives {
  lassign $entry from to
  set net [$block findNet $from]
  if {$net eq "NULL"} { error "eco_patch: no net $from" }
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    lappend redriven [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $to]
    incr moved
  }
  if {!$moved} { error "eco_patch: net $from has no load to move" }
}
set pins [concat $pins $redriven]

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is free while its inputs are on its pool's ties and its output is open, and a spare
# flop while its D is tied (its scan pins stay in the chain)
proc eco_free {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "D" && ($net eq "NULL" || ![string match spare_*_tie_lo [$net getName]])} { return 0 }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [eco_free $inst]} {
    lappend spares $inst
  }
}

# A patch that replaces cells (open statements) puts its gates where those cells are: the placer
# put the replaced cone by its loads, and the cone's input nets already reach there, driven by
# cells sized for that wire. Gates taken by the cells on their own nets instead went by the far
# drivers of the cone's inputs: on release 1.2's databases the configuration cone's four gates
# went to the two pools 80 um and 7 um from its register, and its path ran between them three
# times (setup -198.7 ps at sign-off).
set replaced_xs {}
set replaced_ys {}
foreach entry $opens {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} { error "eco_patch: no instance [lindex $entry 0]" }
  lassign [eco_centre $inst] x y
  lappend replaced_xs $x
  lappend replaced_ys $y
}

# Otherwise each gate goes where the existing cells on its nets are. A gate whose nets reach no
# existing cell (inside a resynthesized cone) goes where the spares already chosen for the gates
# on its nets are; the gates are taken in the patch's order, so such a gate must follow a neighbour.
set failures {}
set mapping [dict create]
set used {}
dict for {gate master} $gates {
  set xs {}
  set ys {}
  set neighbour_xs {}
  set neighbour_ys {}
  foreach entry $pins {
    lassign $entry owner pin net_name
    if {$owner ne $gate} continue
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      foreach other $pins {
        lassign $other other_owner other_pin other_net
        if {$other_net ne $net_name || $other_owner eq $gate} continue
        if {![dict exists $gates $other_owner]} {
          lassign [eco_centre [$block findInst $other_owner]] x y
          lappend xs $x
          lappend ys $y
        } elseif {[dict exists $mapping $other_owner]} {
          lassign [eco_centre [dict get $mapping $other_owner]] x y
          lappend neighbour_xs $x
          lappend neighbour_ys $y
        }
      }
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} continue
      lassign [eco_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    set xs $neighbour_xs
    set ys $neighbour_ys
  }
  if {[llength $replaced_xs]} {
    set xs $replaced_xs
    set ys $replaced_ys
  }
  if {![llength $xs]} {
    error "eco_patch: gate $gate touches no existing cell and no gate placed before it to place it by"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  set best_distance 0
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne $master || $inst in $used} continue
    lassign [eco_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set where [format "(%.2f, %.2f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {$best eq ""} {
    lappend failures "$gate: no free $master is left"
  } elseif {$best_distance > $reach} {
    # Kept as the gate's place for the gates after it, so that one run lists every miss
    dict set mapping $gate $best
    lappend used $best
    lappend failures [format "%s: the nearest free %s, %s, lies %.2f um from %s, beyond the reach of %s um" \
      $gate $master [$best getName] [expr {double($best_distance) / $dbu}] $where $::env(SPARE_REACH)]
  } else {
    dict set mapping $gate $best
    lappend used $best
    puts [format "eco_patch: %s (%s) on %s, %.2f um from %s" $gate $master [$best getName] \
      [expr {double($best_distance) / $dbu}] $where]
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "eco_patch: FAIL $failure"
  }
  error "eco_patch: [llength $failures] gates have no free spare of their type within reach"
}

# References to the patch gates' own pins, now that each has its spare
set pins [lmap entry $pins {
  lassign $entry owner pin net_name
  if {[regexp {^@(.+)/([^/]+)$} $net_name -> gate gate_pin]} {
    set iterm [[dict get $mapping $gate] findITerm $gate_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_patch: $gate/$gate_pin has no net on its spare" }
    set net_name [[$iterm getNet] getName]
  }
  list $owner $pin $net_name
}]

# Connections
set changed [dict create]
foreach name $new_nets {
  odb::dbNet_create $block $name
  dict set changed $name 1
}
# A pin of a placed cell tied off takes the tie of the nearest pool, within reach
proc eco_nearest_tie {name inst} {
  set block [ord::get_db_block]
  set master [dict get {tie_hi TIEHI* tie_lo TIELO*} $name]
  lassign [eco_centre $inst] x y
  set best ""
  set best_distance 0
  foreach tie [$block getInsts] {
    if {![string match spare_* [$tie getName]] || ![string match $master [[$tie getMaster] getName]]} continue
    lassign [eco_centre $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  if {$best eq "" || $best_distance > $::env(SPARE_REACH) * $dbu} {
    error "eco_patch: FAIL no pool's $name within reach of [$inst getName]"
  }
  regexp {^(spare_\d+)_} [$best getName] -> pool
  puts [format "eco_patch: %s of %s from %s, %.2f um" $name [$inst getName] $pool [expr {double($best_distance) / $dbu}]]
  return ${pool}_$name
}

proc eco_net {name inst} {
  set block [ord::get_db_block]
  if {$name in {tie_hi tie_lo} && [regexp {^(spare_\d+)_} [$inst getName] -> pool]} {
    set name ${pool}_$name
  } elseif {$name in {tie_hi tie_lo}} {
    set name [eco_nearest_tie $name $inst]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_patch: no net $name" }
  return $net
}

foreach entry $opens {
  lassign $entry owner pin
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} { error "eco_patch: no instance $owner" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { error "eco_patch: $owner has no output $pin" }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
    $iterm disconnect
  }
}

foreach entry $pins {
  lassign $entry owner pin net_name
  if {[dict exists $mapping $owner]} {
    set inst [dict get $mapping $owner]
  } else {
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} { error "eco_patch: no instance $owner" }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_patch: [$inst getName] has no pin $pin" }
  set net [eco_net $net_name $inst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  # The pools' tie nets are dont_touch too, so each is released for the move alone
  set held {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend held $touched
    }
  }
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
  }
  $iterm disconnect
  $iterm connect $net
  foreach touched $held {
    $touched setDoNotTouch 1
  }
  dict set changed [$net getName] 1
}

# Every changed net keeps exactly one driver
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers }
  }
  if {$drivers != 1 && ([llength [$net getITerms]] + [llength [$net getBTerms]]) > 0} {
    error "eco_patch: net $name has $drivers drivers after the patch"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set nets [open $::env(ECO_NETS) w]
puts $nets [join [lsort [dict keys $changed]] \n]
close $nets
set map [open $::env(ECO_MAP) w]
dict for {gate inst} $mapping {
  puts $map "$gate [dict get $gates $gate] [$inst getName]"
}
close $map
puts "eco_patch: [dict size $mapping] gates on spares, [dict size $changed] nets changed"

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_DEF)
