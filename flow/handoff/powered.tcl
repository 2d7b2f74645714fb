if {[catch {
    read_db $::env(HANDOFF_DB)
    write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
} message]} {
    puts "powered: $message"
    exit 1
}
puts "powered: done"
