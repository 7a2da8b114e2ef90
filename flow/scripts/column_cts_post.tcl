# Port budgets count from the mean clock arrival at the registers, which exists only once the tree
# is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(COLUMN_SDC)
estimate_parasitics -placement

# Hold on the port paths, whose minimum delays are zero, is padded with the kit's delay cells,
# which the platform's bar on fractional drives would else leave out
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
