source $::env(HANDOFF_ROOT)/tests/flat/timing.tcl

proc section {title args} {
    sta::redirect_string_begin
    report_checks {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 3
    set text [sta::redirect_string_end]
    puts $::report "$title\n\n$text\n"
}

if {[catch {
    set report [open $::env(HANDOFF_REPORT) w]
    puts $report "Flat timing of dtof_top with its four lanes, mode $mode, corner $corner\n"

    section "worst setup path" -path_delay max
    section "worst hold path" -path_delay min

    # worst paths through each lane's ports, clock aside
    foreach lane $lanes {
        set inputs [get_pins -filter "direction == input" $lane/*]
        set inputs [lsearch -all -inline -not -exact $inputs [get_pins $lane/clk]]
        set outputs [get_pins -filter "direction == output" $lane/*]
        section "$lane inputs, setup" -through $inputs -path_delay max
        section "$lane inputs, hold" -through $inputs -path_delay min
        section "$lane outputs, setup" -through $outputs -path_delay max
        section "$lane outputs, hold" -through $outputs -path_delay min
    }
    close $report
} message]} {
    puts "report: $message"
    exit 1
}
puts "report: done"
