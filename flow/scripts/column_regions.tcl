# Staging registers: a fence for each strip, holding the cells between a port and the tile pin
# that it reaches

# Port buffers first, so that each joins the fence of the register beside it. Later repairs
# would remove them, and every switching port needs one.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# The cascade ports have the tightest budgets, as the tile's chain registers take most of a
# period on both sides of the column's edge, so their buffers are stronger
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match casc_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    }
  }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
set core [$block getCoreArea]

# Cells from a port or tile pin, forward from an input port and backward from an output port or a
# tile's input. Nets of more loads than the eight tiles (reset, clock, the AHB-Lite buses) are not
# followed.
proc column_staging_cells {net forward depth} {
  set nets [list $net]
  set cells {}
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [llength [$net getITerms]] > 9} continue
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $cells $inst]} continue
        dict set cells $inst 1
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
          if {$forward && [$other isOutputSignal]} { lappend next [$other getNet] }
          if {!$forward && [$other isInputSignal] && [[$other getMTerm] getName] ne "CLK"} { lappend next [$other getNet] }
        }
      }
    }
    set nets $next
  }
  dict keys $cells
}

# Strips between the core edge and the ends of the rows beside the tiles, and the band north of
# the stack, which holds only the buffers of the cascade outputs
set tile_x0 [$core xMax]
set tile_x1 [$core xMin]
set tile_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tile_x0 [expr {min($tile_x0, [[$inst getBBox] xMin])}]
    set tile_x1 [expr {max($tile_x1, [[$inst getBBox] xMax])}]
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}
set west_end [$core xMin]
set east_start [$core xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $tile_x0} { set west_end [expr {max($west_end, [$box xMax])}] }
  if {[$box xMin] >= $tile_x1} { set east_start [expr {min($east_start, [$box xMin])}] }
}
set strips [dict create \
  op_      [list west_strip [$core xMin] [$core yMin] $west_end [$core yMax]] \
  res_     [list east_strip $east_start [$core yMin] [$core xMax] [$core yMax]] \
  casc_out [list north_band $west_end $tile_top $east_start [$core yMax]]]

dict for {prefix strip} $strips {
  lassign $strip side x0 y0 x1 y1
  set region [odb::dbRegion_create $block $side]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "${side}_cells"]
  set count 0
  set members {}
  foreach bterm [$block getBTerms] {
    if {[string match ${prefix}* [$bterm getName]]} {
      lappend members {*}[column_staging_cells [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 6]
    }
  }

  # Configuration registers and clock gates join the west strip, found back from the tiles'
  # west and clock pins
  if {$side eq "west_strip"} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set box [$iterm getBBox]
        if {[$box xMax] - [[$inst getBBox] xMin] > 1000 && [[$iterm getMTerm] getName] ne "clk"} continue
        lappend members {*}[column_staging_cells [$iterm getNet] 0 3]
      }
    }
  }

  foreach inst $members {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts "column_regions: $count cells fenced in the $side"
}
