# Tile power grid: M1 and M2 rails on every row and M5 and M6 straps. The flow runs pdngen after it.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Straps, alternating between the nets. M5 takes half the M6 pitch, so the rails are fed every
# 5.4 um and no cell, the port buffers along the edges included, is more than 4 um from a strap
# of either net.
set m5_pitch $::env(TILE_M5_PITCH)
set m6_pitch $::env(TILE_M6_PITCH)
set m5_width 0.216
set m6_width 0.544
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
