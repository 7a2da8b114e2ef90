# Worst slack by port group: flat column, its Liberty model, or two abutted models (MODEL_TASK)
# Inputs come from the environment, set by scripts/model_timing.py.

proc stop {message} {
  puts "FLAT_ERROR $message"
  exit 2
}

set groups {
  op_data  in  {op_data[*]}
  op_ctrl  in  {op_ctrl[*]}
  casc_in  in  {casc_in[*]}
  ahb_in   in  {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                ahb_hprot[*] ahb_hwdata[*] ahb_hready}
  res_data out {res_data[*]}
  casc_out out {casc_out[*]}
  ahb_out  out {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
}

proc worst {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set slack ""
  foreach path $paths {
    set value [$path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return ""
  }
  return [sta::time_sta_ui $slack]
}

proc report_groups {task corner checks} {
  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    foreach {name direction pattern} $::groups {
      set ports [get_ports -quiet $pattern]
      if {[llength $ports] == 0} {
        stop "no ports for $name"
      }
      set slack [worst $side [expr {$direction eq "in" ? "-from" : "-to"}] $ports]
      if {$slack eq ""} {
        stop "no constrained $check path for $name"
      }
      puts [format "MODEL_RESULT %s %s %s %s %.2f" $task $corner $check $name $slack]
    }
  }
}

set task $::env(MODEL_TASK)
set corner $::env(MODEL_CORNER)
set checks $::env(MODEL_CHECKS)
foreach check $checks {
  if {$check ni {setup hold}} {
    stop "unknown check $check"
  }
}

# Flat: the column with its tiles and parasitics, as the own checks load it
if {$task eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
  report_groups $task $corner $checks
  puts "FLAT_DONE"
  exit
}

# Model: each port of the model cell on a port of a wrapper
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_liberty $::env(MODEL_LIB)
set cell [lindex [get_lib_cells */mac_column] 0]
if {$cell eq ""} {
  stop "$::env(MODEL_LIB) has no cell mac_column"
}
set pins {}
set widths {}
foreach pin [get_lib_pins -of_objects $cell] {
  set direction [get_property $pin direction]
  if {[$pin is_bus] || $direction ni {input output}} {
    continue
  }
  set name [get_name $pin]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set pins $name $direction
  dict set widths $name [expr {[dict exists $widths $name] ? max($index, [dict get $widths $name]) : $index}]
}

# One port of the wrapper for each port or bus of the model
set declarations {}
set connections {}
dict for {name direction} $pins {
  set top [dict get $widths $name]
  lappend declarations [expr {$top < 0 ? "$direction $name;" : "$direction \[$top:0\] $name;"}]
  lappend connections ".$name\($name\)"
}
set wrapper [file join $::env(MODEL_WORK) wrapper_$task\_$corner.v]
set stream [open $wrapper w]

if {$task eq "model"} {
  puts $stream "module column_wrapper([join [dict keys $pins] {, }]);"
  puts $stream "  [join $declarations "\n  "]"
  puts $stream "  mac_column u_column([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design column_wrapper

  # The functional constraints, with no driving cell on fab_clk: the model starts its clock tree at
  # the pin. The model's delay arcs are written without derates and its checks with them, so the
  # constraints' derates fall on the delay arcs alone.
  rename set_driving_cell model_set_driving_cell
  proc set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ne "fab_clk"} {
        lappend kept $port
      }
    }
    model_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
  source $::env(MODEL_SDC)
  rename set_driving_cell {}
  rename model_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  report_groups $task $corner $checks
  puts "FLAT_DONE"
  exit
}

# Hop: casc_out of the lower column straight into casc_in of the column above
if {$task eq "hop"} {
  set width [dict get $widths casc_out]
  if {$width != [dict get $widths casc_in]} {
    stop "casc_out and casc_in differ in width"
  }
  set lower ".fab_clk(fab_clk), .casc_out(cascade)"
  set upper ".fab_clk(fab_clk), .casc_in(cascade)"
  puts $stream "module column_pair(fab_clk);"
  puts $stream "  input fab_clk;"
  puts $stream "  wire \[$width:0\] cascade;"
  puts $stream "  mac_column u_lower($lower);"
  puts $stream "  mac_column u_upper($upper);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design column_pair

  # The functional clock, with the arrival tolerance between columns added to the uncertainty on
  # both sides, since either column may be the later one
  set tolerance $::env(HOP_TOLERANCE)
  create_clock -name fab_clk -period $::env(HOP_PERIOD) [get_ports fab_clk]
  set_clock_uncertainty -setup [expr {$::env(HOP_SETUP_UNCERTAINTY) + $tolerance}] [get_clocks fab_clk]
  set_clock_uncertainty -hold [expr {$::env(HOP_HOLD_UNCERTAINTY) + $tolerance}] [get_clocks fab_clk]
  set_propagated_clock [all_clocks]
  set_timing_derate -early [expr {1.0 - $::env(HOP_DERATE)}]
  set_timing_derate -late [expr {1.0 + $::env(HOP_DERATE)}]
  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set slack [worst $side -through [get_nets cascade*]]
    if {$slack eq ""} {
      stop "no $check path from casc_out to casc_in"
    }
    report_checks -path_delay $side -through [get_nets cascade*] -digits 1 > $::env(MODEL_WORK)/hop_${corner}_$check.rpt
    puts [format "MODEL_RESULT hop %s %s casc_hop %.2f" $corner $check $slack]
  }
  puts "FLAT_DONE"
  exit
}
stop "unknown task $task"
