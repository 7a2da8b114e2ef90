# Views of the routed tile for the column: the abstract LEF and the Liberty model of one corner
# (VIEW_CORNER: SS, TT or FF). Each corner is written in a session of its own, because with
# several corners loaded every model takes the slow clock-to-output. The constraints are the
# flow's, with scan_en free so the model keeps the scan arcs, and without port drivers, which
# the model would otherwise count into every arc.
set flavor [dict get {SS WC TT TC FF BC} $::env(VIEW_CORNER)]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(${flavor}_NLDM_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_timing_model -library_name mac_tile_$::env(VIEW_CORNER) $::env(VIEW_DIR)/mac_tile_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mac_tile.lef
}
