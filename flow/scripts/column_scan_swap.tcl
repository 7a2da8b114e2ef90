# Scan flops of the top: each DFFHQN becomes the SDFH of the same drive and threshold, with SE on
# scan_en. The instance keeps its name and its D, CLK and QN nets, and SI stays open until the
# chains are stitched after global placement. This is done in odb because scan_replace crashes on
# ASAP7.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan eq "NULL"} {
    error "column_scan_swap: no scan twin of [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# Any flop left without a scan twin would break a chain
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "column_scan_swap: flops without scan: [lrange $plain 0 9]"
}

global_connect
puts "column_scan_swap: $swapped flops"
