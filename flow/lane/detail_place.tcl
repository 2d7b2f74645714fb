source $::env(COMMON_FLOW)/padding.tcl
source $::env(COMMON_FLOW)/gates.tcl
