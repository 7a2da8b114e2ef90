# Far port buffers to their pins, after global placement and before the spare pools.
#
# Global placement puts an input's port buffer anywhere on the line from the pin to its loads,
# since the wire is as long either way. In release 1.2's tile 34 of the west inputs' 259 buffers
# stood 60 to 90 um inside the edge, the rest within 20 um of their pins. The top then drives that
# long wire through the pin, where the tile's timing model can give it only as a lumped load on the
# pin while flat timing sees it behind the wire's resistance: the model read op_data[178], [183]
# and [184] 5.0 to 5.7 ps off flat timing. With the buffer at the pin, the pin's load is the
# buffer's input and the long wire lies inside the model's arcs.
#
# PIN_BUFFER_PORTS lists the port buses (glob patterns on the port name) whose buffers may move;
# a buffer moves when it stands more than PIN_BUFFER_DISTANCE um (Manhattan) from where it would
# sit at its pin. Buffers nearer than that stay, so that the wires near the edge, and the power
# that their switching draws in the tile, stay as they were. A moved buffer goes to the core's
# edge beside its pin; detailed placement legalizes it later. A listed port that drives more
# than one pin, or a pin that is not a buffer's, stops the flow, since the rule would silently
# not hold there; a port that drives nothing is reported.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set patterns $::env(PIN_BUFFER_PORTS)
set reach [expr {$::env(PIN_BUFFER_DISTANCE) * $dbu}]

proc pin_buffer_clamp {value low high} {
  expr {max($low, min($high, $value))}
}

set moved 0
set near 0
set unread {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set listed 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} { set listed 1 }
  }
  if {!$listed} { continue }
  if {[$bterm getIoType] ne "INPUT"} {
    error "port_buffers: $name is listed but is not an input"
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 0} {
    # An input that the logic doesn't read (op_ctrl's unused bits) has no buffer
    lappend unread $name
    continue
  }
  if {[llength $iterms] != 1} {
    error "port_buffers: $name drives [llength $iterms] pins, not one port buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    error "port_buffers: $name drives [$inst getName] ([$master getName]), not a buffer"
  }

  # The pin's centre and the buffer's lower-left corner beside it, inside the core
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [pin_buffer_clamp [expr {$px - $width / 2}] [$core xMin] [expr {[$core xMax] - $width}]]
  set y [pin_buffer_clamp [expr {$py - $height / 2}] [$core yMin] [expr {[$core yMax] - $height}]]
  set old [$inst getLocation]
  set distance [expr {abs([lindex $old 0] - $x) + abs([lindex $old 1] - $y)}]
  if {$distance <= $reach} {
    incr near
    continue
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  incr moved
}
if {$moved + $near == 0} {
  error "port_buffers: no port matched PIN_BUFFER_PORTS ($patterns)"
}
puts "port_buffers: $moved port buffers moved to their pins, $near left within\
  $::env(PIN_BUFFER_DISTANCE) um of theirs; [llength $unread] listed inputs read by nothing:\
  [join $unread { }]"
