# mac_tile, scan shift mode (scan_mode 1, scan_en 1). Times in ps, capacitance in fF.

# Scan shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The top holds scan_en high while shifting, so every scan flop takes its SI
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads. Views of the tile are written with port_drivers set to 0, because a driving
# cell on clk would be counted into every arc of the model.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan chains, from and to the top's scan flops and the column's scan ports
set_input_delay {*}$scan -max 3000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets
set from_top [get_ports {op_data[*] op_ctrl[*] cfg_block[*] coef_we[*] coef_addr[*] coef_data[*] rst_n cfg_rst_n}]
set_input_delay {*}$scan -max 400 $from_top
set_input_delay {*}$scan -min 0 $from_top
set_output_delay {*}$scan -max 400 [get_ports {res_data[*]}]
set_output_delay {*}$scan -min 0 [get_ports {res_data[*]}]
set_input_delay {*}$scan -max 300 [get_ports {casc_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {casc_in[*]}]
set_output_delay {*}$scan -max 900 [get_ports {casc_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {casc_out[*]}]
