# Checks of the placed tile that stop the flow: constraints that match nothing, unconstrained
# endpoints and unclocked registers, illegal placement and supply pins left open.
# PLACED_DB names the database (the flow's 3_place.odb by default), TILE_SDC the constraints.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set placed $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(PLACED_DB)] && $::env(PLACED_DB) ne ""} {
  set placed $::env(PLACED_DB)
}
read_db $placed
source $::env(PLATFORM_DIR)/setRC.tcl

set failed {}
proc check {name ok detail} {
  global failed
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend failed $name
  }
}

# Constraints, read again so that every object they name is looked up here. The flow reads them
# at the floorplan, where a name that matches nothing is only a warning.
utl::teeStringBegin
read_sdc $::env(TILE_SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $messages]
check sdc_objects [expr {![llength $unmatched]}] "[file tail $::env(TILE_SDC)]: [llength $unmatched] names or lists matched nothing. [join [lrange $unmatched 0 3] " "]"

# Unconstrained endpoints, unclocked registers and the other gaps that check_setup counts
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set gaps [regexp -all -line -inline {^Warning: There (?:is|are) \d+ .*$} $messages]
check constrained [expr {![llength $gaps]}] "[llength $gaps] kinds of gap. [join $gaps " "]"

# Legal placement: every cell in a row, on a site, without overlap
set illegal [catch {check_placement -verbose} message]
check placement [expr {!$illegal}] [expr {$illegal ? $message : "every cell placed legally"}]

# Supply pins: every power pin on VDD and every ground pin on VSS
set block [ord::get_db_block]
set open {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    incr pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supply_pins [expr {$pins > 0 && ![llength $open]}] "[llength $open] of $pins supply pins not on their net: [join [lrange $open 0 4] ", "]"

# Supply grid: the straps and rails of each net connected, and every cell on it reached
foreach net {VDD VSS} {
  utl::teeStringBegin
  set broken [catch {check_power_grid -net $net} message]
  set faults [regexp -all -line -inline {^\[(?:WARNING|ERROR) PSM-\d+\].*$} [utl::teeStringEnd]]
  check grid/$net [expr {!$broken && ![llength $faults]}] "check_power_grid [expr {$broken ? "stopped: $message" : "ran"}], [llength $faults] faults. [join [lrange $faults 0 3] " "]"
}

if {[llength $failed]} {
  error "placed tile fails [llength $failed] checks: $failed"
}
puts "placed tile: every check passed"
