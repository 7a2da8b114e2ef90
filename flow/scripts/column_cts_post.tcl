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

proc column_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Balance of the tree: the top's port registers against the tile's registers, which lie the
# tile's insertion delay behind its clock pin
set port_registers [get_pins -of_objects [get_cells {u_operand_staging_* u_result_staging_*}] -filter "name == CLK"]
set tile_clocks [get_pins u_tile_*/clk]
set slew [get_property [lindex $tile_clocks 0] slew_max_rise]
set insertion [column_tile_insertion $::env(COLUMN_TILE_SS) $slew]
puts [format "column_cts_post: port registers at %.1f ps, tile registers at %.1f ps (clock pin + %.1f)" \
  [column_mean_arrival $port_registers] [expr {[column_mean_arrival $tile_clocks] + $insertion}] $insertion]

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
