# Tile pins, placed by port name along the edges that face their logic.
# West and east pins alternate between M4 and M6, south and north pins are on M5.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set middle [expr {($core_y0 + $core_y1) / 2}]

# Port names of the bits first to last of a bus, checked against the netlist
proc bits {bus first last} {
  set names {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names [get_name [get_ports "$bus\[$bit\]"]]
  }
  return $names
}

# Spread the pins evenly between from and to along one edge, cycling through the layers
proc place_row {names edge from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [expr {[$die dx] / 1000.0}]
  set die_height [expr {[$die dy] / 1000.0}]
  set step [expr {($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    if {$edge eq "west" || $edge eq "east"} {
      set size [list 0.384 $width]
    } else {
      set size [list $width 0.384]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# West edge: each block's operands, controls and configuration in front of it.
# The coefficient write bus serves both blocks and sits in a band between them.
set band 3.0
set lower_block [concat [bits op_data 0 95] [bits op_ctrl 0 7] [bits cfg_block 0 9] [bits coef_we 0 0]]
set upper_block [concat [bits op_data 96 191] [bits op_ctrl 8 15] [bits cfg_block 10 19] [bits coef_we 1 1]]
set coefficient [concat [bits coef_addr 0 3] [bits coef_data 0 26]]
place_row $lower_block west $core_y0 [expr {$middle - $band}] {M4 M6}
place_row $coefficient west [expr {$middle - $band}] [expr {$middle + $band}] {M4 M6}
place_row $upper_block west [expr {$middle + $band}] $core_y1 {M4 M6}

# East edge: each block's results in front of it
place_row [bits res_data 0 73] east $core_y0 $middle {M4 M6}
place_row [bits res_data 74 147] east $middle $core_y1 {M4 M6}

# Chain pins above the accumulators, at the same x on the south and north edges so that the
# chain output of one tile faces the chain input of the tile above across the channel
set chain_center [expr {$core_x0 + $::env(TILE_CHAIN_X) * ($core_x1 - $core_x0)}]
set chain_span [expr {64 * 0.288}]
set chain_from [expr {$chain_center - $chain_span / 2}]
place_row [bits casc_in 0 63] south $chain_from [expr {$chain_from + $chain_span}] {M5}
place_row [bits casc_out 0 63] north $chain_from [expr {$chain_from + $chain_span}] {M5}

# Clock, resets and scan near the south-west corner, clock in the middle of the group
set control [concat [bits scan_in 0 1] [list [get_name [get_ports rst_n]] [get_name [get_ports cfg_rst_n]]] \
  [list [get_name [get_ports clk]]] [list [get_name [get_ports scan_en]]] [bits scan_out 0 1]]
place_row $control south [expr {$core_x0 + 1.0}] [expr {$core_x0 + 1.0 + 0.576 * [llength $control]}] {M5}
