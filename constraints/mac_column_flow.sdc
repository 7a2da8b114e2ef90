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

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]

# West operands and the datapath reset
set_input_delay {*}$fabric -max 560 [get_ports {op_data[*] op_ctrl[*] rst_n}]
set_input_delay {*}$fabric -min 0 [get_ports {op_data[*] op_ctrl[*] rst_n}]

# East results
set_output_delay {*}$fabric -max 470 [get_ports {res_data[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {res_data[*]}]

# Cascade from the column below and to the column above
set_input_delay {*}$fabric -max 300 [get_ports {casc_in[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {casc_in[*]}]
set_output_delay {*}$fabric -max 900 [get_ports {casc_out[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {casc_out[*]}]

# AHB-Lite configuration port
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 500 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 500 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports. The enable is free and timed at the fabric clock, so that it gets a buffer tree and
# the shift paths between scan flops get hold repair on the tree that shift uses. Sign-off holds
# scan_en by case analysis in both modes.
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[*]}]

# Setup from the scan ports is timed at the scan clock only: scan_en and the chains of the northern
# tiles run 480 um from the south edge, and at the fabric clock nothing samples scan_out.
set_false_path -setup -from [get_ports {scan_in[*] scan_en}]
set_false_path -setup -to [get_ports {scan_out[*]}]
