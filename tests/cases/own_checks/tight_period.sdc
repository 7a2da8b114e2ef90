# The mode's constraints with the fabric clock at 300 ps, which no path meets
source $::env(OWN_CHECKS_SDC)
create_clock -name fab_clk -period 300 [get_ports fab_clk]
set_propagated_clock [all_clocks]
