if {[catch {
    read_db $::env(FLAT_DB)

    # fill, decap and tap cells carry no timing; antenna diodes stay, as the SPEF loads them
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
} message]} {
    puts "netlist: $message"
    exit 1
}
puts "netlist: done"
