# After global placement: spare pools, then the scan chains, which take in the spare flops
source $::env(SPARE_POOLS_TCL)
source $::env(SCAN_STITCH_TCL)
