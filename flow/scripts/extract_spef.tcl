# Routed parasitics for the flow's timing, extracted as sign-off extracts them: OpenRCX on the DEF,
# with the platform's via resistances on the cut layers. The router's own extraction gives no via
# resistance and reads setup 3 to 4 ps better than sign-off on the column's cascade inputs.
# Environment: PLATFORM_DIR, TECH_LEF, SC_LEF, EXTRA_LEFS (may be empty), RCX_RULES, DEF_FILE,
# SPEF_FILE.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Via resistances in ohm, from the platform's RC settings (kohm there)
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
