# mac_column in the layout flow: the functional constraints with scan_en left free (times in ps,
# loads in fF)

# Fabric clock
create_clock -name fab_clk -period 1176 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The clock mux passes fab_clk and the scan clock is held low, as in functional use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# West operands and the datapath reset
set_input_delay {*}$late -max 560 [get_ports {op_data[*] op_ctrl[*] rst_n}]
set_input_delay {*}$early -min 0 [get_ports {op_data[*] op_ctrl[*] rst_n}]

# East results
set_output_delay {*}$late -max 470 [get_ports {res_data[*]}]
set_output_delay {*}$early -min 0 [get_ports {res_data[*]}]

# Cascade from the column below and to the column above
set_input_delay {*}$late -max 300 [get_ports {casc_in[*]}]
set_input_delay {*}$early -min 0 [get_ports {casc_in[*]}]
set_output_delay {*}$late -max 900 [get_ports {casc_out[*]}]
set_output_delay {*}$early -min 0 [get_ports {casc_out[*]}]

# AHB-Lite configuration port
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$late -max 500 $ahb_inputs
set_input_delay {*}$early -min 0 $ahb_inputs
set_output_delay {*}$late -max 500 $ahb_outputs
set_output_delay {*}$early -min 0 $ahb_outputs

# Scan ports. The enable is free and timed at the fabric clock, so that it gets a buffer tree and
# the shift paths between scan flops get hold repair on the tree that shift uses. Sign-off holds
# scan_en by case analysis in both modes.
set_input_delay {*}$late -max 500 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$early -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$late -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$early -min 0 [get_ports {scan_out[*]}]

# Setup from the scan ports is timed at the scan clock only: scan_en and the chains of the northern
# tiles run 480 um from the south edge, and at the fabric clock nothing samples scan_out.
set_false_path -setup -from [get_ports {scan_in[*] scan_en}]
set_false_path -setup -to [get_ports {scan_out[*]}]
