# mac_tile in the layout flow: the functional constraints with scan_en left free. Times in ps.

# Fabric clock
create_clock -name fab_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port drivers and loads. Views of the tile are written with port_drivers set to 0, because a driving
# cell on clk would be counted into every arc of the model.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the register nearest the mean clock arrival. Sign-off loads one corner at
# a time and takes that register at each corner, while at_mean_arrival with both corners loaded
# gives one register for both. So the latest arrivals count from the register that sign-off takes
# at the slow corner, and the earliest from the one it takes at the fast corner, where setup and
# hold are judged. The flow reads copies of this file from its results, so the procedure stands here.
# Each -min delay is set without -add_delay, so that it also replaces the delay without a reference
# pin that the flow read before the tree; with -add_delay that one stayed and held the inputs to
# the ideal clock edge, and hold repair padded every input by about 200 ps.
source /opt/signoff/sdc.tcl
proc corner_reference {clock scene} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    return [at_mean_arrival $clock]
  }
  set sinks [::clock_arrival::sinks $clock]
  if {[dict size $sinks] == 0} {
    return [list -clock $clock]
  }
  if {[dict size $sinks] == 1} {
    set scene [lindex [dict keys $sinks] 0]
  }
  if {![dict exists $sinks $scene]} {
    error "corner_reference: no scene $scene among [dict keys $sinks]"
  }
  set pins [dict get $sinks $scene]
  set mean [::clock_arrival::mean $pins]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "corner_reference: %s at %s, %s, %.2f ps from the mean" $clock $scene \
    [lindex $nearest 1] [lindex $nearest 0]]
  list -clock $clock -reference_pin [lindex $nearest 2]
}

set late [corner_reference fab_clk slow]
set early [corner_reference fab_clk fast]

# Operands, configuration, coefficient writes and resets, from the top's registers beside the west edge
set from_top [get_ports {op_data[*] op_ctrl[*] cfg_block[*] coef_we[*] coef_addr[*] coef_data[*] rst_n cfg_rst_n}]
set_input_delay {*}$late -max 400 $from_top
set_input_delay {*}$early -min 0 $from_top

# Results, to the top's result staging beside the east edge
set_output_delay {*}$late -max 400 [get_ports {res_data[*]}]
set_output_delay {*}$early -min 0 [get_ports {res_data[*]}]

# Cascade, from and to the neighbouring tiles across the channel. The column's own 300 ps
# budget at casc_in also pays for its port buffer and the clock balance of tile 0, so the tile
# keeps 50 ps of it and a hop between tiles still closes (241 + 791 ps inside the tiles).
set_input_delay {*}$late -max 350 [get_ports {casc_in[*]}]
set_input_delay {*}$early -min 0 [get_ports {casc_in[*]}]
set_output_delay {*}$late -max 900 [get_ports {casc_out[*]}]
set_output_delay {*}$early -min 0 [get_ports {casc_out[*]}]

# Scan ports. The enable is free and timed at the fabric clock, so it gets a buffer tree and the
# chains get hold repair on the same clock tree that shift uses.
set_input_delay {*}$late -max 400 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$early -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$late -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$early -min 0 [get_ports {scan_out[*]}]
