# Timing ECO on the routed column

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Parasitics before the constraints, as sign-off reads them: the budgets' reference register is
# chosen when the SDC is read, and on the estimated wires it lay 0.4 ps off the mean and hid a
# 3 ps miss at casc_in[26] in a clean build.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(COLUMN_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(COLUMN_SDC)
set eco_dir $::env(COLUMN_ECO_RESULTS)
file mkdir $eco_dir
set block [ord::get_db_block]

# Hold that a removed delay cell must leave at the fast corner. The extracted parasitics read hold
# within a few ps of sign-off, so the margin is the sign-off hold uncertainty again.
set hold_keep 8

# Setup that a path must show here before it is left alone. The parasitics are extracted as sign-off
# extracts them and the port budgets count from sign-off's reference registers, which left this
# session 0.6 ps more optimistic than sign-off on casc_in[24] at the slow corner and 0.2 ps on
# ahb_hsel hold at the fast one (runs/column_port_reference.rst). Nets that the ECO reroutes are
# judged on estimated wires, so the margin is kept at 2 ps.
set setup_keep 2

# Hold floor: an endpoint that the routed column left below 3 ps, such as a scan link between flops
# on clock branches far apart, or that rerouting the edits took there, gets one delay cell ahead of
# it, the smallest that lifts it to the floor and keeps setup. Only these endpoints are touched.
set hold_floor 3

proc column_setup_misses {} {
  find_timing_paths -path_delay max -slack_max $::setup_keep -group_path_count 1000 -endpoint_path_count 1
}

proc column_report {label} {
  set misses [column_setup_misses]
  puts [format "column_eco: %s setup %.2f ps, tns %.2f ps, %d endpoints within the margin, hold %.2f ps" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [llength $misses] \
    [sta::worst_slack -min]]
  foreach path $misses {
    puts [format "column_eco:   %8.2f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  llength $misses
}

if {[column_report before] == 0 && [sta::worst_slack -min] >= $hold_floor} {
  puts "column_eco: no setup miss and no hold below the floor, the database is written unchanged"
  write_db $eco_dir/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/6_1_fill.sdc
  exit 0
}
set_thread_count $::env(NUM_CORES)

# Placement and connections before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A cell that meets a port, which sign-off wants buffered
proc column_at_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Delay cells and buffers on the failing paths come out where the fast corner's hold allows.
# Port buffers stay, and may only be resized.
set removed {}
set removed_nets {}
set sized {}
foreach path [column_setup_misses] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin direction] ne "output"} continue
    set name [get_full_name $cell]
    if {[lsearch -exact $removed $name] >= 0} continue
    if {![regexp {^(HB|BUF)} [get_property $cell ref_name]]} continue
    if {[column_at_port [$block findInst $name]]} {
      lappend sized $name
      continue
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set delay [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set hold [sta::worst_slack -min]
    catch {set hold [get_property [find_timing_paths -path_delay min -through $pin] slack]}
    if {$hold - $delay < $hold_keep} continue
    lappend removed $name
    foreach net [list [get_nets -of_objects $pin] [get_nets -of_objects $input]] {
      lappend removed_nets [get_full_name $net]
    }
  }
}
puts "column_eco: [llength $removed] delay cells come out: $removed"

remove_fillers
global_route -start_incremental
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}

# Port buffers on the failing paths take the drive and threshold that give the most setup slack
# while the fast corner keeps its hold margin
proc column_slack_through {pin delay} {
  set paths [find_timing_paths -through $pin -path_delay $delay]
  if {$paths eq ""} {
    return 1e9
  }
  get_property $paths slack
}
set buffer_masters {}
foreach pattern {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f} {
  foreach flavour {R L} {
    lappend buffer_masters ${pattern}_ASAP7_75t_$flavour
  }
}
foreach name [lsort -unique $sized] {
  set cell [get_cells $name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set original [get_property $cell ref_name]
  set best_master $original
  set best [column_slack_through $output max]
  unset_dont_touch $cell
  foreach master $buffer_masters {
    replace_cell $cell $master
    set setup [column_slack_through $output max]
    set hold [column_slack_through $output min]
    if {$setup > $best && $hold >= $hold_keep} {
      set best $setup
      set best_master $master
    }
  }
  replace_cell $cell $best_master
  set_dont_touch $cell
  if {$best_master ne $original} {
    puts [format "column_eco: %s %s -> %s, %.2f ps" $name $original $best_master $best]
  }
}

# Sizing on the failing paths alone, with the hold margin kept. The extracted parasitics stay in
# use, since the global routing estimate reads the column twice as many misses as extraction. The
# router's own option that keeps the repair to few cells comes from tools/column.mk.
repair_timing -setup -skip_pin_swap -hold_margin $hold_keep {*}$::env(COLUMN_ECO_REPAIR_ARGS)

# Hold floor, endpoint by endpoint. The candidates run from the smallest delay up, since a
# cascade input may have little setup to give: HB1 alone takes about 30 ps at the slow corner.
unset_dont_use [get_lib_cells */HB*]
set delay_masters [concat BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R \
  [lmap size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} { string cat $size _ASAP7_75t_R }]]
proc column_endpoint_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay]
  if {$paths eq ""} {
    return 1e9
  }
  get_property $paths slack
}
set floor_ends [lmap path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 1000 \
  -endpoint_path_count 1] { get_property $path endpoint }]
puts "column_eco: [llength $floor_ends] endpoints below the hold floor of $hold_floor ps"
set step 0
foreach endpoint $floor_ends {
  set name [get_full_name $endpoint]
  set before_hold [column_endpoint_slack $endpoint min]
  set net [get_full_name [get_nets -of_objects $endpoint]]
  set cell [get_full_name [insert_buffer -buffer_cell [lindex $delay_masters 0] -net $net -load_pins $endpoint \
    -buffer_name eco_hold_$step -net_name eco_hold_${step}_net]]
  set kept ""
  foreach master $delay_masters {
    replace_cell $cell $master
    set hold [column_endpoint_slack $endpoint min]
    set setup [column_endpoint_slack $endpoint max]
    if {$setup < $setup_keep} break
    set kept [list $master $hold $setup]
    if {$hold >= $hold_floor} break
  }

  # The net lost its wires to the new cell, and is routed again whether the cell stays or not
  lappend removed_nets $net
  if {$kept eq ""} {
    remove_buffers $cell
    puts [format "column_eco: %s stays at %.2f ps of hold, since even %s would take its setup below %d ps" \
      $name $before_hold [lindex $delay_masters 0] $setup_keep]
    continue
  }
  lassign $kept master hold setup
  replace_cell $cell $master
  puts [format "column_eco: %s hold %.2f -> %.2f ps with %s, setup %.2f ps" $name $before_hold $hold $master $setup]
  incr step
}

# New and resized cells are legalised, the rest stays where it was. A wider port buffer in the
# north margin overlaps its neighbour unless it too is left free to move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires
set touched {}
set cells_touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr cells_touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $removed_nets {
  dict set touched $name 1
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "column_eco: [llength $removed] cells removed, $cells_touched cells added, resized or moved, $rerouted nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 0

filler_placement $::env(FILL_CELLS)
global_connect

write_db $eco_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/6_1_fill.sdc
