# mac_column, scan shift mode (times in ps, loads in fF)

# Scan shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift holds scan_mode high, so the clock mux passes scan_clk, every tile gate is open and both
# resets are held inactive.
set_case_analysis 1 [get_ports scan_mode]

# The fabric clock is stopped during shift, so no fabric clock edge is timed in this mode.
set_case_analysis 0 [get_ports fab_clk]

# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Every port against the scan clock
set_input_delay {*}$shift -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 3000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
