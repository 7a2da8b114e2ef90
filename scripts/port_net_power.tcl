# Switching power of the nets that a block's input ports drive, from a sign-off run's folder.
#
# No cell drives such a net inside the block, so the block's own power table (power/instances.tsv)
# leaves its switching out; in the column the top's driver carries it. This sums half C V^2 times
# the transition density over the inputs but the clock, with C the routed net's capacitance (pins
# and wire, mean of its rise and fall values) and the density from the run's workload activity.
#
#   RUN=build/signoff/mac_tile VDD=0.63 openroad -no_init -no_splash -exit scripts/port_net_power.tcl
#
# The Liberty files are the ones the run's power step read. It stops on a port without activity
# or capacitance rather than count it as zero.
namespace eval ::so {}
set run [file normalize $::env(RUN)]
set vdd $::env(VDD)
set script [read [set file [open $run/power/power.tcl]]]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs] || [llength $libs] == 0} {
  error "port_net_power: no Liberty list in $run/power/power.tcl"
}
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/SS.spef] 1]
read_spef $run/parasitics/SS.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $run/power
source ports.sdc
source $run/activity/activity.tcl

set total 0.0
set count 0
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set name [get_full_name $port]
  if {$name in {clk VDD VSS}} continue
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "port_net_power: no net on $name" }
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
    error "port_net_power: no capacitance for $name"
  }
  if {$high eq ""} { set high $low }
  set key [string map {\\ {}} $name]
  if {![info exists ::so::activity($key)]} { error "port_net_power: no activity for $key" }
  set density [lindex $::so::activity($key) 0]
  set total [expr {$total + 0.5 * ($low + $high) / 2.0 * 1e-12 * $vdd * $vdd * $density}]
  incr count
}
puts [format "port nets: %d inputs, %.4f mW" $count [expr {$total * 1e3}]]
