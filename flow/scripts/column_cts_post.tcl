# Port budgets count from the mean clock arrival at the registers, which exists only once the tree
# is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(COLUMN_SDC)
estimate_parasitics -placement

# Tile insertion delay: the late clock tree path of the tile's slow view at the slew that reaches
# its clock pin
proc column_tile_insertion {liberty slew} {
  set text [read [set file [open $liberty]]]
  close $file
  set start [string first "pin(\"clk\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  regexp {cell_rise\(\w+\)\s*\{\s*values\("([^"]*)"\)} [string range $text $arc end] -> values
  regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
  set values [split $values ,]
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Clock arrival at a tile's clock pin as a setup check captures there, the early one
proc column_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "(fab_clk ^) r "
  set at [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return $early
}

# Tile registers against the registers that the port budgets reference, at the slow corner
proc column_tile_gaps {mean scene} {
  set gaps {}
  for {set index 0} {$index < 8} {incr index} {
    set pin [get_pins u_tile_$index/clk]
    set slew [get_property $pin slew_max_rise]
    set registers [expr {[column_arrival $pin $scene] + [column_tile_insertion $::env(COLUMN_TILE_SS) $slew]}]
    dict set gaps $index [expr {$registers - $mean}]
  }
  return $gaps
}

# Registers that the port budgets count from, and each tile against their mean
set sinks [::clock_arrival::sinks fab_clk]
set scene [lindex [dict keys $sinks] 0]
foreach name [dict keys $sinks] {
  if {[string match -nocase *slow* $name]} {
    set scene $name
  }
}
set port_registers [dict get $sinks $scene]
set mean [::clock_arrival::mean $port_registers]
set arrivals [dict values $port_registers]
puts [format "column_cts_post: %d registers at %.1f ps (%.1f to %.1f), scene %s" [llength $arrivals] \
  $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $scene]
set gaps [column_tile_gaps $mean $scene]
dict for {index gap} $gaps {
  puts [format "column_cts_post: u_tile_%d registers %+.1f ps from the mean" $index $gap]
}

# A tile that takes the column's cascade inputs and whose registers come early would need them
# sooner than their port budget allows, since the tile's own budget for them is the same. A delay
# buffer goes between its clock gate and its branch of the tree, of the size that brings it nearest
# the mean, and hold repair below mends what it moves. The other tiles stay, because a later tile 7
# costs the cascade output budget and any tile moved alone costs its neighbours' cascade paths.
set block [ord::get_db_block]
set cascade_tiles {}
foreach port [$block getBTerms] {
  if {![string match casc_in* [$port getName]]} continue
  foreach buffer_input [[$port getNet] getITerms] {
    foreach output [[$buffer_input getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[regexp {^u_tile_(\d+)$} [[$load getInst] getName] -> index] && $index ni $cascade_tiles} {
          lappend cascade_tiles $index
        }
      }
    }
  }
}
set delay_masters {}
foreach size {x2 x3 x4 x4f x6f} {
  foreach flavour {R L} {
    lappend delay_masters BUF${size}_ASAP7_75t_$flavour
  }
}
# The tile closes casc_in at 350 ps against the port's 300 ps, so the column keeps 50 ps there for
# its port buffer and the tile's clock balance. A tile now needs the delay only when it lies more
# than 60 ps early, 50 ps beyond the 10 ps that was allowed with no room at all. The delay cost
# casc_in hold at the fast corner, flat most of all.
set early_limit -60
dict for {index gap} $gaps {
  if {$gap > $early_limit || $index ni $cascade_tiles} continue
  set gate [get_cells u_clock_control.u_clock_gate_$index.u_cell]
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set location [[$block findInst [get_full_name $gate]] getLocation]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell [lindex $delay_masters 0] -net [get_full_name $net] \
    -location [lmap coordinate $location {expr {double($coordinate) / $dbu}}] \
    -buffer_name clock_tile_${index}_delay -net_name clock_tile_${index}_delayed]
  set name [get_full_name $buffer]
  estimate_parasitics -placement
  set best_master ""
  foreach master $delay_masters {
    replace_cell $name $master
    set after [dict get [column_tile_gaps $mean $scene] $index]
    if {$best_master eq "" || abs($after) < abs($best)} {
      set best $after
      set best_master $master
    }
  }
  replace_cell $name $best_master
  set_dont_touch $name
  puts [format "column_cts_post: u_tile_%d %+.1f ps, %s %s after the gate, now %+.1f ps" \
    $index $gap $name $best_master $best]
}
estimate_parasitics -placement

# Hold on the port paths, whose minimum delays are zero, is padded with the kit's delay cells,
# which the platform's bar on fractional drives would else leave out
unset_dont_use [get_lib_cells */HB*]

# Every operand input needs its hold delay at the slow corner too, about two delay cells each,
# which is more than the resizer's default share of buffers
repair_timing_helper -max_buffer_percent 60
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
