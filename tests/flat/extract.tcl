set corner $::env(FLAT_CORNER)

if {[catch {
    if {$::env(FLAT_PARASITICS) eq "placement"} {
        define_corners $corner
        foreach file $::env(FLAT_LIBERTY) {
            read_liberty $file
        }
        read_db $::env(FLAT_TOP_DB)
        source $::env(FLAT_ROOT)/flow/common/rc.tcl
        estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
    } else {
        read_db $::env(FLAT_TOP_DB)
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env(FLAT_RULES)
        write_spef $::env(FLAT_TOP_SPEF)
    }
} message]} {
    puts "extract: $message"
    exit 1
}
puts "extract: done"
