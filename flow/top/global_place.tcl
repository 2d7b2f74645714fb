source [file join [file dirname [info script]] plan.tcl]
source $::env(COMMON_FLOW)/scan.tcl

# the lanes own chains 0 to 7, the top's flops form chains 8 and 9
set ::env(SCAN_CHAIN_END_EXCLUDE) {*u_reset_sync*stage1*}
scan_stitch $::env(SCAN_CHAINS) 8

# The read data registers were fixed for global placement only. Repair may have
# resized them, so legalisation must be free to move them a few sites.
dict for {key inst} [plan::find_macros] {
    if {[string match u_lane* $key]} continue
    foreach load [plan::read_data_loads $inst] {
        $load setPlacementStatus PLACED
    }
}
