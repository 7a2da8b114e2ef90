# Column power grid: M1/M2 rails in the strips and bands, M7 straps that land on the tiles' M6
# supply pins, and wide M8 and M9 straps under the bumps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# M7 straps: pitch, width and offset from the tile's M6 supply pins. Offsets place a strap's
# centre line.
# Pin shapes cut back at the ends of the tile's straps are narrower and are left out of the columns.
proc column_pin_columns {master net} {
  set boxes {}
  set width 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lappend boxes [list [$box xMin] [$box xMax]]
        set width [expr {max($width, [$box xMax] - [$box xMin])}]
      }
    }
  }
  set centres {}
  foreach box $boxes {
    lassign $box x0 x1
    if {$x1 - $x0 == $width} {
      dict set centres [expr {($x0 + $x1) / 2}] 1
    }
  }
  list [lsort -integer [dict keys $centres]] $width
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tile $inst
    break
  }
}
set master [$tile getMaster]
set tile_x [lindex [$tile getLocation] 0]
lassign [column_pin_columns $master VDD] vdd_x m7_width
lassign [column_pin_columns $master VSS] vss_x

# Pins that span the tile (whole M6 straps) take any M7 pitch: the plan's 5.4 um pairs of
# 0.544 um straps then
if {[llength $vdd_x] < 2 || [llength $vss_x] < 1} {
  set m7_pitch [expr {round(5.4 * $dbu)}]
  set m7_width [expr {round(0.544 * $dbu)}]
  set vdd_x [list [expr {$m7_pitch / 2}]]
  set vss_x [list $m7_pitch]
} else {
  set m7_pitch [expr {[lindex $vdd_x 1] - [lindex $vdd_x 0]}]
}
foreach columns [list $vdd_x $vss_x] {
  foreach x $columns {
    if {($x - [lindex $columns 0]) % $m7_pitch != 0} {
      error "column_pdn: tile supply pin column at [expr {$x / double($dbu)}] um is off the M7 pitch"
    }
  }
}
# The pair starts with the rail whose column comes first within a pitch, since pdngen spaces the
# second strap of a pair from the first
set m7_first POWER
set first_x [lindex $vdd_x 0]
set m7_gap [expr {([lindex $vss_x 0] - $first_x) % $m7_pitch - $m7_width}]
if {$m7_gap + $m7_width > $m7_pitch / 2} {
  set m7_first GROUND
  set first_x [lindex $vss_x 0]
  set m7_gap [expr {([lindex $vdd_x 0] - $first_x) % $m7_pitch - $m7_width}]
}
set m7_offset [expr {($tile_x + $first_x - round($core_x0 * $dbu)) % $m7_pitch}]
set m7_tile_offset $first_x
foreach name {m7_pitch m7_gap m7_offset m7_tile_offset m7_width} {
  set $name [expr {[set $name] / double($dbu)}]
}
puts "column_pdn: M7 straps $m7_width um at a pair pitch of $m7_pitch um, offset $m7_offset um, $m7_first first"

# M9 pairs every 10 um: VDD straps lie 2.5 um and VSS straps 7.5 um past each 10 um line, so
# that each bump on the 50 um grid covers two straps of its own rail. At 2.8 um the VSS strap at
# 127.5 um still ends inside the 129 um die. M8 pairs every 8 um at the layer's widest strap.
set m9_pitch 10.0
set m9_width 2.8
set m9_offset [expr {2.5 - $core_x0}]
set m8_pitch 8.0
set m8_width 2.0
set m8_offset [expr {2.0 - $core_y0}]

define_pdn_grid -name column -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid column -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid column -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid column -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
  -spacing $m7_gap -starts_with $m7_first
add_pdn_stripe -grid column -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid column -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid column -layers {M1 M2}
# The strips' rail stacks take the tiles' cut pitch, because pdngen's default V6 arrays stand
# 34 nm apart and break the deck's V6 spacing.
add_pdn_connect -grid column -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid column -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid column -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 straps over each tile land on its M6 pins. Cuts 78 nm apart keep V6 spacing.
define_pdn_grid -macro -cells [$master getName] -name tiles -voltage_domains CORE -halo {0 0 0 0} \
  -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_tile_offset \
  -spacing $m7_gap -starts_with $m7_first
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078
