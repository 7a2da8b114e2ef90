# Flat timing of the column in one mode and corner

source [file join [file dirname [info script]] flat_load.tcl]

if {![info exists ::env(FLAT_CHECKS)]} {
  stop "FLAT_CHECKS is not set"
}

# Results
set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing of $::env(FLAT_TOP), mode $mode, corner $corner, $registers registers"
close $report
foreach check $::env(FLAT_CHECKS) {
  switch $check {
    setup { set side max }
    hold { set side min }
    default { stop "unknown check $check" }
  }
  set worst [sta::worst_slack -$side]
  if {$worst > 1e20} {
    stop "no constrained $check path in mode $mode"
  }
  set total [sta::total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
  puts [format "FLAT_RESULT %s %s %s worst %.1f total %.1f violators %d unit %s" \
          $mode $corner $check $worst $total $violators $unit]
}
puts "FLAT_DONE"
