# Abstract LEF and one corner's Liberty model of the routed tile (VIEW_CORNER: SS, TT or FF)
set flavor [dict get {SS WC TT TC FF BC} $::env(VIEW_CORNER)]

# One corner a session. With several corners loaded, every model takes the slow clock-to-output.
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

# The flow's constraints, with scan_en free so the model keeps the scan arcs. Port drivers are left
# out, because a driving cell on clk would be counted into every arc of the model.
set ::port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# Routed parasitics, as sign-off extracts them (TILE_SPEF)
set unloaded [mean_clock_arrival fab_clk]
read_spef $::env(TILE_SPEF)
set arrival [mean_clock_arrival fab_clk]
puts "fab_clk at the registers, $::env(VIEW_CORNER): [format %.1f $arrival] ps routed, [format %.1f $unloaded] ps without wires"
if {$unloaded < 1.0 || $arrival <= $unloaded} {
  error "the routed parasitics did not reach the clock tree"
}

write_timing_model -library_name mac_tile_$::env(VIEW_CORNER) $::env(VIEW_DIR)/mac_tile_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mac_tile.lef
}
