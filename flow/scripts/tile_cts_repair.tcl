# After the tree: port budgets move to the mean clock arrival, then setup and hold are repaired
global clock_tree_built
set clock_tree_built 1
source $::env(TILE_SDC)

estimate_parasitics -placement
# Setup and hold in one call. Two calls once left 2,979 ps of hold TNS after the tree.
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
