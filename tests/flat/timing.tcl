set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# sta gives an infinite slack where nothing is constrained
proc ns {seconds} {
    if {abs($seconds) > 1.0} {
        return none
    }
    return [format %.3f [sta::time_sta_ui $seconds]]
}

proc worst {pins side} {
    set slacks {}
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        lappend slacks [$end slack]
    }
    if {![llength $slacks]} {
        return none
    }
    return [ns [tcl::mathfunc::min {*}$slacks]]
}

if {[catch {
    foreach file $::env(FLAT_LIBERTY) {
        read_liberty $file
    }
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_LANE_NETLIST)
    link_design dtof_top

    set lanes {}
    foreach cell [get_cells -filter "ref_name == dtof_lane" *] {
        lappend lanes [get_full_name $cell]
    }
    set lanes [lsort $lanes]
    if {[llength $lanes] != 4} {
        error "[llength $lanes] instances of dtof_lane, not 4"
    }

    # loads are set before the parasitics are read, so that the reduction sees them
    read_sdc $::env(FLAT_CONSTRAINTS)
    set_propagated_clock [all_clocks]

    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }

    # every driver with a load must be annotated, at both levels
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "parasitics: the annotation report can't be read"
    }
    if {$partial} {
        puts $annotation
        error "parasitics: $partial drivers have a net that is only partly annotated"
    }
    set bare {}
    set listed 0
    foreach line [split $annotation \n] {
        if {[string match "Found * unannotated drivers." $line]} {
            set listed 1
            continue
        }
        if {!$listed || [string match Found* $line] || [string trim $line] eq ""} continue
        set name [string trim $line]
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "parasitics: no pin or port $name"
        }
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $name
        }
    }
    puts "annotation: [llength $bare] loaded drivers without parasitics [lrange $bare 0 4]"
    if {[llength $bare]} {
        error "parasitics: [llength $bare] loaded drivers have none"
    }

    # whole design
    set setup [ns [sta::worst_slack_cmd max]]
    set hold [ns [sta::worst_slack_cmd min]]
    set setup_tns [ns [sta::total_negative_slack_cmd max]]
    set hold_tns [ns [sta::total_negative_slack_cmd min]]
    puts "slack $mode $corner design $setup $hold $setup_tns $hold_tns"

    # paths across each lane's ports
    foreach lane $lanes {
        set inputs {}
        set outputs {}
        foreach pin [get_pins $lane/*] {
            if {[get_full_name $pin] eq "$lane/clk"} continue
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        puts "slack $mode $corner $lane/in [worst $inputs max] [worst $inputs min]"
        puts "slack $mode $corner $lane/out [worst $outputs max] [worst $outputs min]"
    }

    # clock arrival, late rising edge, at the top's registers and each lane's
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set owner top
        foreach lane $lanes {
            if {[string match $lane/* [get_full_name $pin]]} {
                set owner $lane
            }
        }
        dict lappend arrivals $owner [get_property $pin arrival_max_rise]
    }
    dict for {owner values} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "arrival %s %s %s %d %.3f %.3f %.3f" $mode $corner $owner [llength $values] \
            [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }

    # scan_en to every SE and SCE pin over four periods, as the flow times it
    if {$mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
        set_multicycle_path -setup 4 -from [get_ports scan_en]
        set_multicycle_path -hold 3 -from [get_ports scan_en]
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            error "scan_en: no timed path"
        }
        set slack [ns [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]]
        puts "slack $mode $corner scan_en $slack"
    }
} message]} {
    puts "timing: $message"
    exit 1
}
puts "timing: done"
