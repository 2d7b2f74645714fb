source $::env(COMMON_FLOW)/scan.tcl

scan_stitch $::env(SCAN_CHAINS)
