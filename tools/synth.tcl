# Synthesis of one hardened level with gatesyn.
# Usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES
# SOURCES is either the design's JSON description (its "files" are read) or a list of RTL files.

lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set threads 8
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

# Slow corner, low and regular threshold
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavors {L R}
if {[info exists ::env(SYNTH_FLAVORS)]} {
  set flavors $::env(SYNTH_FLAVORS)
}
foreach flavor $flavors {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}VT_SS_nldm_211120.lib.gz]
}

# The flop without a scan twin (DFFHQx4) is barred, so every register can be swapped to SDFH in layout.
# Scan flops and clock gates come later or from the top, and the fractional drive cells are the platform's own bar.
set_dont_use {*DFFHQx4* *DFFLQx4* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* DFFASRHQN*}

# Register names and polarity as written, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs {rst_n cfg_rst_n}

# Design sources
if {[llength $sources] == 1 && [file extension [lindex $sources 0]] eq ".json"} {
  set handle [open [lindex $sources 0]]
  set design [read $handle]
  close $handle
  regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> files
  set sources [regexp -all -inline {[^",\s]+} $files]
  if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> includes]} {
    foreach include [regexp -all -inline {[^",\s]+} $includes] {
      read_rtl -include $include
    }
  }
}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] {
  read_rtl -parameter $parameter
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results
report_cell_usage
report_design_area
report_checks -path_count 5 -format end
report_checks -path_count 1
