# Tile outline from the synthesized netlist: cell area after the scan swap at the starting utilization,
# twice as wide as high, core in whole rows and sites, die width on the M5 track grid.
# Writes DIE_AREA and CORE_AREA as make assignments to the file named by OUTLINE_FILE. The outline in
# the tile's config.mk was fixed from this figure at RTL freeze; a later run only shows how the
# current netlist fills that core.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set cell_area 0.0
set flops 0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {[$scan getWidth] * [$scan getHeight] / 1e6}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

set utilization $::env(TILE_UTILIZATION)
set core_area [expr {$cell_area / $utilization}]

# Margins of four rows and twenty sites
set row 0.27
set site 0.054
set track 0.432
set margin_y [expr {4 * $row}]
set margin_x [expr {20 * $site}]

# Die height H with a core of (2H - 2 margin_x) x (H - 2 margin_y) = core_area
set b [expr {-(2 * $margin_x + 4 * $margin_y)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 8 * $c)) / 4}]
set rows [expr {int(ceil(($height - 2 * $margin_y) / $row))}]
set die_height [expr {2 * $margin_y + $rows * $row}]
set die_width [expr {round(2 * $die_height / $track) * $track}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$rows * $row}]

set out [open $::env(OUTLINE_FILE) w]
puts $out [format "# %d cells, %d flops, %.1f um2 after the scan swap, %.1f%% of the core" \
  [llength [[ord::get_db_block] getInsts]] $flops $cell_area \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um, $rows rows"

# The current netlist in the frozen core
if {[info exists ::env(CORE_AREA)]} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set frozen_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "frozen core: %.3f x %.3f um, this netlist fills %.1f%% of it after the scan swap" \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {100 * $cell_area / $frozen_area}]]
}
