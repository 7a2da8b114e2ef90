# The tile's flow constraints and an input delay on a port that the tile lacks
source [file dirname [file normalize [info script]]]/../../../constraints/mac_tile_flow.sdc
set_input_delay -clock fab_clk -max 400 [get_ports {op_valid}]
