# Column netlist with its tiles linked as hierarchy, parasitics and the mode's constraints
# Inputs come from the environment, set by scripts/flat_timing.py.

proc stop {message} {
  puts "FLAT_ERROR $message"
  exit 2
}

foreach name {FLAT_LIBERTY FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE FLAT_TILE_NETLIST
              FLAT_TILE_SPEF FLAT_TILES FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# Libraries and netlists
foreach library $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty $library} message]} {
    stop "cannot read $library: $message"
  }
}
if {[catch {read_verilog $::env(FLAT_TILE_NETLIST)} message]} {
  stop "cannot read $::env(FLAT_TILE_NETLIST): $message"
}
if {[catch {read_verilog $::env(FLAT_TOP_NETLIST)} message]} {
  stop "cannot read $::env(FLAT_TOP_NETLIST): $message"
}
if {[catch {link_design $::env(FLAT_TOP)} message] || [catch {current_design} linked] || $linked eq ""} {
  stop "link of $::env(FLAT_TOP) failed"
}

# Tile placements
set tiles {}
foreach cell [get_cells -filter "ref_name == $::env(FLAT_TILE)" *] {
  lappend tiles [get_full_name $cell]
}
if {[llength $tiles] != $::env(FLAT_TILES)} {
  stop "found [llength $tiles] placements of $::env(FLAT_TILE) ([join $tiles { }]), expected $::env(FLAT_TILES)"
}
foreach tile $tiles {
  if {[llength [get_cells -quiet $tile/*]] == 0} {
    stop "$tile has no cells, so its netlist was not linked into it"
  }
}

# Parasitics, each tile's under its own instance
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  stop "cannot read $::env(FLAT_TOP_SPEF): $message"
}
foreach tile [lsort -dictionary $tiles] {
  if {[catch {read_spef -path $tile $::env(FLAT_TILE_SPEF)} message]} {
    stop "cannot read $::env(FLAT_TILE_SPEF) for $tile: $message"
  }
}

# Port budgets count from the register nearest the mean clock arrival of the column's own
# registers, as sign-off takes them with each tile as a macro. Here the tiles' 32,496 registers
# would outvote the top's 3,120 and move the reference by about 10 ps at the fast corner, so once
# the constraints have loaded the sign-off helper, its at_mean_arrival is replaced by this.
set ::flat_references 0
proc flat_port_reference {clock} {
  set pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {[string first / [get_full_name [$pin instance]]] >= 0} continue
    dict for {scene time} $corners {
      dict set pins $pin $time
    }
  }
  if {[dict size $pins] == 0} {
    stop "no register of the column's own takes $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "Port reference of %s: %s, nearest the mean of %d registers of the column's own" \
    $clock [lindex $nearest 1] [dict size $pins]]
  incr ::flat_references
  list -clock $clock -reference_pin [lindex $nearest 2]
}
rename source flat_plain_source
proc source {args} {
  set result [uplevel 1 [list flat_plain_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} { flat_port_reference $clock }
  }
  return $result
}

set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} {
  stop "cannot read $::env(FLAT_SDC): $message"
}
if {$::flat_references == 0} {
  stop "$::env(FLAT_SDC) sets no port budget by at_mean_arrival"
}
if {[llength [all_clocks]] == 0} {
  stop "$::env(FLAT_SDC) defines no clock"
}
set_propagated_clock [all_clocks]

# Every driver with a load must have parasitics, or the run reads as better than it is
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "report_parasitic_annotation gave no count of unannotated drivers"
}
set listed 0
set missing {}
set bare_ports {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  incr listed

  # A port is no pin, and get_nets -of_objects refuses it. Its own net needs no parasitics
  # when it reaches nothing, such as an input that no logic reads.
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    if {[llength [get_ports -quiet $name]] == 0} {
      stop "report_parasitic_annotation names $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet $name]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    } else {
      lappend bare_ports $name
    }
    continue
  }

  set net [get_nets -quiet -of_objects $pins]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {$listed < $unannotated} {
  stop "report_parasitic_annotation counts $unannotated unannotated drivers and lists $listed"
}
if {[llength $bare_ports] > 0} {
  puts "[llength $bare_ports] ports without parasitics reach no cell, such as [lrange $bare_ports 0 4]"
}
if {[llength $missing] > 0} {
  stop "[llength $missing] driven nets have no parasitics, such as [lrange $missing 0 4]"
}

# Registers without a clock are not timed at all
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  incr registers
  if {[get_property $pin clocks] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
if {$registers == 0} {
  stop "no registers found"
}
if {[llength $unclocked] > 0} {
  stop "[llength $unclocked] of $registers register clock pins have no clock in mode $mode, such as [lrange $unclocked 0 4]"
}
