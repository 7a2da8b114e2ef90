# After global placement: port buffers to their pins, spare pools, then the scan chains, which
# take in the spare flops
if {[info exists ::env(PIN_BUFFER_PORTS)]} {
  source $::env(PIN_BUFFER_TCL)
}
source $::env(SPARE_POOLS_TCL)
source $::env(SCAN_STITCH_TCL)
