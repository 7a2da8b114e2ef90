# Flat timing through named nets, such as those that a metal-only change rerouted

source [file join [file dirname [info script]] flat_load.tcl]

foreach name {FLAT_CHECKS FLAT_NETS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}

close [open $::env(FLAT_REPORT) w]
foreach check $::env(FLAT_CHECKS) {
  set side [dict get {setup max hold min} $check]
  foreach name $::env(FLAT_NETS) {
    set nets [get_nets -quiet $name]
    if {![llength $nets]} {
      stop "no net $name"
    }
    set paths [find_timing_paths -through $nets -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      puts "THROUGH_RESULT $mode $corner $check $name none"
      continue
    }
    set path [lindex $paths 0]
    report_checks -through $nets -path_delay $side -digits 1 -fields {slew cap fanout} >> $::env(FLAT_REPORT)
    puts [format "THROUGH_RESULT %s %s %s %s %.1f %s %s" $mode $corner $check $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "FLAT_DONE"
