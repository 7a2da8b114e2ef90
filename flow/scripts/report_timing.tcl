# Timing of a saved stage (REPORT_STAGE, such as 3_place) at both corners, with placement or
# global-route parasitics; the flow's run target keeps the log
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

if {[string match 3_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area
