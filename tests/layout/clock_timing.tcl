set corner $::env(FLAT_CORNER)

proc clock_output {pin} {
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            return 1
        }
    }
    return 0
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

    read_sdc $::env(FLAT_CONSTRAINTS)
    set_propagated_clock [all_clocks]
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }

    # a driver with a load and no parasitics would give an optimistic slew
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "parasitics: the annotation report can't be read"
    }
    if {$partial} {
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

    # register clock arrivals, late rising edge, clock gates left out
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[clock_output $pin]} continue
        set name [get_full_name $pin]
        set owner top
        foreach lane $lanes {
            if {[string match $lane/* $name]} {
                set owner $lane
            }
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![sta::is_clock $pin] || ![string is double -strict $arrival]} {
            error "no clock arrival at $name"
        }
        dict lappend arrivals $owner [list $arrival $name]
        if {$owner eq "top" && ![string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
            dict lappend arrivals flops [list $arrival $name]
        }
    }
    foreach owner [concat top flops $lanes] {
        if {![dict exists $arrivals $owner]} {
            error "no registers in $owner"
        }
        set values [lsort -real -index 0 [dict get $arrivals $owner]]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + [lindex $value 0]}]
        }
        lassign [lindex $values 0] low first
        lassign [lindex $values end] high last
        puts [format "arrival %s %s %d %.3f %.3f %.3f %s %s" $corner $owner [llength $values] \
            $low [expr {$sum / [llength $values]}] $high $first $last]
    }

    # transitions at the SRAM inputs other than the clocks
    set pins 0
    foreach sram [get_cells -filter "ref_name =~ sky130_sram_*" *] {
        foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
            set port [get_property $pin lib_pin_name]
            if {![regexp {^(addr[01]|wmask0|din0|csb[01]|web0)} $port]} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                error "no transition at [get_full_name $pin] ($slew)"
            }
            puts [format "transition %s %s %.3f" $corner [get_full_name $pin] $slew]
            incr pins
        }
    }
    puts "sram pins: $pins"
} message]} {
    puts "clock timing: $message"
    exit 1
}
puts "clock timing: done"
