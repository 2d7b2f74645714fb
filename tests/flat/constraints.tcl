# The top's sign-off reads the SDC with every lane as its timing model, so the
# mean clock arrival that the port budgets count from covers the top's own
# registers only. The SDC is read here the same way and written out as read,
# so that the flat session keeps the same reference register.

if {[catch {
    foreach file $::env(FLAT_LIBERTY) {
        read_liberty $file
    }
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design dtof_top
    read_spef $::env(FLAT_TOP_SPEF)

    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    write_sdc -no_timestamp -digits 6 $::env(FLAT_CONSTRAINTS)

    set channel [open $::env(FLAT_CONSTRAINTS)]
    set reference [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
    close $channel
    puts [format "constraints: mean clock arrival %.3f ns at the top's registers, %s" \
        [mean_clock_arrival clk] [join $reference]]
} message]} {
    puts "constraints: $message"
    exit 1
}
puts "constraints: done"
