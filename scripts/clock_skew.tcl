# Clock arrival at every register of the column, tile registers included, in one mode and corner

source [file join [file dirname [info script]] flat_load.tcl]

# Clock pin of each register, by instance
array set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}

# Late and early arrival of the rising edge at each clock pin
set late {}
set early {}
foreach instance [array names clock_pin] {
  set pin $clock_pin($instance)
  set arrival_late [get_property $pin arrival_max_rise]
  set arrival_early [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival_late] || ![string is double -strict $arrival_early]
      || abs($arrival_late) > 1e20 || abs($arrival_early) > 1e20} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  lappend late [list $arrival_late $instance]
  lappend early [list $arrival_early $instance]
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]

# Registers at the cascade ports: the first ones behind casc_in and the last ones before casc_out
set cascade {}
foreach pin [get_fanout -flat -endpoints_only -from [get_ports casc_in*]] {
  lappend cascade [get_full_name [get_cells -quiet -of_objects $pin]]
}
foreach pin [get_fanin -flat -startpoints_only -to [get_ports casc_out*]] {
  lappend cascade [get_full_name [get_cells -quiet -of_objects $pin]]
}
set cascade_late {}
foreach instance [lsort -unique $cascade] {
  if {[info exists clock_pin($instance)]} {
    lappend cascade_late [list [get_property $clock_pin($instance) arrival_max_rise] $instance]
  }
}
if {[llength $cascade_late] == 0} {
  stop "no register found at casc_in or casc_out"
}
set cascade_late [lsort -real -index 0 $cascade_late]

# Each tile's own range, for the report
set report [open $::env(FLAT_REPORT) w]
puts $report "Clock arrival (rising edge, late) in mode $mode, corner $corner"
foreach group [concat [list ""] [lsort -dictionary $tiles]] {
  set values {}
  foreach entry $late {
    set instance [lindex $entry 1]
    set inside [expr {$group ne "" && [string first "$group/" $instance] == 0}]
    set top [expr {$group eq "" && [string first / $instance] < 0}]
    if {$inside || $top} {
      lappend values [lindex $entry 0]
    }
  }
  set name [expr {$group eq "" ? "top" : $group}]
  if {[llength $values] == 0} {
    puts $report [format "%-10s no registers" $name]
  } else {
    puts $report [format "%-10s %6d registers  %8.1f to %8.1f" $name [llength $values] \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
puts $report "Cascade port registers"
foreach entry $cascade_late {
  puts $report [format "  %8.1f  %s" {*}$entry]
}
puts $report "Earliest: [lindex $late 0]"
puts $report "Latest:   [lindex $late end]"
close $report

set late_spread [expr {[lindex $late end 0] - [lindex $late 0 0]}]
set early_spread [expr {[lindex $early end 0] - [lindex $early 0 0]}]
puts [format "SKEW_RESULT %s %s registers %d min %.1f %s max %.1f %s spread %.1f early_spread %.1f cascade %d %.1f %.1f" \
        $mode $corner [llength $late] [lindex $late 0 0] [lindex $late 0 1] [lindex $late end 0] [lindex $late end 1] \
        $late_spread $early_spread [llength $cascade_late] [lindex $cascade_late 0 0] [lindex $cascade_late end 0]]
puts "FLAT_DONE"
