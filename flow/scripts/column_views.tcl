# Abstract LEF and one corner's Liberty model of the routed column (VIEW_CORNER: SS, TT or FF)
set corner $::env(VIEW_CORNER)
set flavor [dict get {SS WC TT TC FF BC} $corner]

# One corner a session. With several corners loaded, every model takes the slow clock-to-output.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(${flavor}_NLDM_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(VIEW_TILE_LIB)
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow's constraints, with scan_en free so the model keeps the scan arcs. The port drivers are
# dropped while the SDC is read, so that the clock arrivals written below start at the fab_clk pin
# as the model's arcs do.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(COLUMN_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Sign-off's parasitics of this corner
set unloaded [mean_clock_arrival fab_clk]
read_spef $::env(VIEW_SPEF)
set arrival [mean_clock_arrival fab_clk]
puts "fab_clk at the registers, $corner: [format %.1f $arrival] ps routed, [format %.1f $unloaded] ps without wires"
if {$unloaded < 1.0 || $arrival <= $unloaded} {
  error "the routed parasitics did not reach the clock tree"
}

# The port budgets count from the register that the SDC takes as reference. Its early and late
# arrival, with the derates, are what a top that times the model must add to the budgets.
set reference [lindex [at_mean_arrival fab_clk] end]
with_output_to_variable text {report_arrival -digits 3 $reference}
if {![regexp {\(fab_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
  error "no rising fab_clk arrival at [get_full_name $reference]"
}
set stream [open $::env(VIEW_DIR)/mac_column_$corner.insertion w]
puts $stream [format "fab_clk %s mean %.1f early %.1f late %.1f reference %s" $corner $arrival $early $late \
  [get_full_name $reference]]
close $stream

write_timing_model -library_name mac_column_$corner $::env(VIEW_DIR)/mac_column_$corner.lib

# The abstract once, from the slow session
if {$corner eq "SS"} {
  # Supply straps on M8 and M9 are pins of the abstract, and the layers that it blocks stop at M7.
  # The M9 straps are the supply ports already. The M8 straps are copied into a pin of their net,
  # and the straps' wires and vias on both layers are removed from this session's copy.
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
      error "no supply port $net_name"
    }
    set pin [odb::dbBPin_create $port]
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getTopLayer] getName] in {M8 M9}} {
            lappend straps $box
          }
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getName] in {M8 M9}} {
          lappend straps $box
          if {[$layer getName] eq "M8"} {
            odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    }
    $pin setPlacementStatus FIRM
    puts "$net_name: [llength [$pin getBoxes]] M8 straps added to its pin, [llength $straps] strap wires and vias removed"
    if {[llength [$pin getBoxes]] == 0} {
      error "$net_name has no straps on M8"
    }
    foreach box $straps {
      odb::dbSBox_destroy $box
    }
  }

  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mac_column.lef
}
