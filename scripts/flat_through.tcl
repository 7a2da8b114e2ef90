# Flat timing through named nets, such as those that a metal-only change rerouted

source [file join [file dirname [info script]] flat_load.tcl]

foreach name {FLAT_CHECKS FLAT_NETS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}

close [open $::env(FLAT_REPORT) w]
# Each path is read from the report text, since a path object that find_timing_paths returns is
# freed by the next search
foreach check $::env(FLAT_CHECKS) {
  set side [dict get {setup max hold min} $check]
  foreach name $::env(FLAT_NETS) {
    set nets [get_nets -quiet $name]
    if {![llength $nets]} {
      stop "no net $name"
    }
    sta::redirect_string_begin
    report_checks -through $nets -path_delay $side -digits 1 -fields {slew cap fanout}
    set text [sta::redirect_string_end]
    set channel [open $::env(FLAT_REPORT) a]
    puts $channel $text
    close $channel
    if {[regexp {No paths found} $text] || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
      if {[regexp {No paths found} $text]} {
        puts "THROUGH_RESULT $mode $corner $check $name none"
        continue
      }
      stop "no slack in the report through $name"
    }
    if {![regexp -line {^Startpoint: (\S+)} $text -> startpoint] || ![regexp -line {^Endpoint: (\S+)} $text -> endpoint]} {
      stop "no start or end point in the report through $name"
    }
    puts [format "THROUGH_RESULT %s %s %s %s %.1f %s %s" $mode $corner $check $name $slack $startpoint $endpoint]
  }
}
puts "FLAT_DONE"
