set period $::env(POWER_PERIOD)

if {[catch {
    foreach file $::env(POWER_LIBERTY) {
        read_liberty $file
    }
    read_db $::env(POWER_DB)

    # the SPEF's divider is not the network's, and flat names hold slashes
    set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
    sta::set_path_divider $divider
    read_spef $::env(POWER_SPEF)
    sta::set_path_divider /

    # clock and port loads
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [all_clocks]
    set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input" *] [get_ports clk]]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $inputs
    set_load 0.020 [get_ports -filter "direction == output" *]

    # toggles per period and duty from activity.py, by name without escapes
    set file [open $::env(POWER_ACTIVITY)]
    while {[gets $file line] >= 0} {
        lassign [split $line " "] name activity duty
        set toggles($name) [list $activity $duty]
    }
    close $file

    foreach port $inputs {
        set name [string map {\\ {}} [get_full_name $port]]
        if {![info exists toggles($name)]} {
            error "no activity at port $name"
        }
        lassign $toggles($name) activity duty
        set_power_activity -input_ports $port -activity $activity -duty $duty
    }

    # every signal pin of a cell that the simulation ran, antenna diodes left out
    set pins 0
    set missing {}
    foreach instance [sta::network_leaf_instances] {
        set cell [get_property $instance ref_name]
        foreach pin [get_pins -quiet -of_objects $instance] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            # taps and fill have no Liberty cell and no signal pin
            if {[$instance liberty_cell] eq "NULL"} {
                error "no Liberty cell for $cell"
            }
            if {[string match *diode* $cell]} {
                continue
            }
            incr pins
            set name [string map {\\ {}} [get_full_name $pin]]
            if {[info exists toggles($name)]} {
                lassign $toggles($name) activity duty
                set_power_activity -pins $pin -activity $activity -duty $duty
            } else {
                lappend missing $name
            }
        }
    }
    # Verilator drops a cell whose output has no load, so a few pins are
    # left to OpenSTA's own propagation
    puts "power: pins $pins, [llength $missing] without activity [lrange $missing 0 9]"
    if {$pins == 0 || [llength $missing] * 1000 > $pins} {
        error "[llength $missing] of $pins pins have no activity in $::env(POWER_ACTIVITY)"
    }

    report_power

    # standard cells by unit, and each macro
    set standard 0.0
    set units [dict create]
    set macros {}
    foreach instance [sta::network_leaf_instances] {
        set cell [get_property $instance ref_name]
        if {[$instance liberty_cell] eq "NULL"} {
            continue
        }
        set watts [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
        set name [string map {\\ {}} [get_full_name $instance]]
        if {[string match sky130_fd_sc_hd__* $cell]} {
            set standard [expr {$standard + $watts}]
            set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top level)"}]
            dict set units $unit [expr {([dict exists $units $unit] ? [dict get $units $unit] : 0.0) + $watts}]
        } else {
            lappend macros [list $name $cell $watts]
        }
    }
    puts [format "power: standard %.6f" [expr {$standard * 1e3}]]
    dict for {unit watts} $units {
        puts [format "power: unit %s %.6f" [string map {" " _} $unit] [expr {$watts * 1e3}]]
    }
    foreach macro $macros {
        lassign $macro name cell watts
        puts [format "power: macro %s %s %.6f" $name $cell [expr {$watts * 1e3}]]
    }
} message]} {
    puts "power: $message"
    exit 1
}
puts "power: done"
