# The tile's flow constraints with result bit 0 left without an output delay
source [file dirname [file normalize [info script]]]/../../../constraints/mac_tile_flow.sdc
unset_output_delay -clock fab_clk [get_ports {res_data[0]}]
