set model_delay $::env(SRAM_MODEL_DELAY)
set model_hold $::env(SRAM_MODEL_HOLD)

proc ns {value} {
    return [format %.3f $value]
}

# clock arrival at a pin in ns, latest (max) or earliest (min), edge time included
proc clock_arrival {pin edge side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    if {$found eq ""} {
        error "no clock reaches [get_full_name $pin]"
    }
    return [sta::time_sta_ui $found]
}

if {[catch {
    foreach file $::env(SRAM_LIBERTY) {
        read_liberty $file
    }
    read_db $::env(SRAM_DB)
    set divider [lindex [exec grep -m1 DIVIDER $::env(SRAM_SPEF)] 1]
    sta::set_path_divider $divider
    read_spef $::env(SRAM_SPEF)
    sta::set_path_divider /

    # the port budgets count from the mean arrival of the built tree
    set ::clock_tree_built 1
    set here [pwd]
    cd $::env(SRAM_ROOT)
    source flow/top/func.sdc
    cd $here
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation

    # Arrivals that the constraints asked for keep each net's reduced model, so
    # the parasitics are read again, as sign-off does.
    sta::set_path_divider $divider
    read_spef $::env(SRAM_SPEF)
    sta::set_path_divider /

    # a full search leaves the clock arrivals at every pin
    sta::worst_slack_cmd max

    set srams [lsort [lmap cell [get_cells -filter "ref_name =~ sky130_sram_*" *] { get_full_name $cell }]]
    if {[llength $srams] != 5} {
        error "[llength $srams] SRAMs, not 5"
    }

    puts [format "%-18s %-7s %7s %7s %9s %7s %6s  %s" sram dout1 slack access absorbed margin lag capture]
    foreach sram $srams {
        set clock_pin [get_pins $sram/clk1]
        set sram_rise [clock_arrival $clock_pin rise max]
        set sram_fall [clock_arrival $clock_pin fall max]
        foreach {low high} {0 15 16 31} {
            set pins {}
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend pins [get_pins "$sram/dout1\[$bit\]"]
            }
            # the least access time over the group's pins and both edges of dout1
            set absorbed ""
            foreach pin $pins {
                foreach edge {rise fall} {
                    set pin_slack [get_property $pin slack_max_$edge]
                    set pin_access [expr {[get_property $pin arrival_max_$edge] - $sram_fall}]
                    if {$absorbed eq "" || $pin_slack + $pin_access < $absorbed} {
                        set absorbed [expr {$pin_slack + $pin_access}]
                        set slack $pin_slack
                        set access $pin_access
                        set worst $pin
                    }
                }
            }
            set capture ""
            foreach end [get_fanout -from $worst -endpoints_only -flat] {
                if {$capture eq "" || [get_property $end slack_max] < [get_property $capture slack_max]} {
                    set capture $end
                }
            }
            if {$capture eq ""} {
                error "no register captures [get_full_name $worst]"
            }
            set margin [expr {$absorbed - $model_delay}]

            # The model drives dout1 unknown T_HOLD after the rising edge at its
            # own clock pin, which the Liberty view has no arc for. A capture clock
            # that lags by more would see the unknown in a simulation with delays.
            set capture_clock [get_pins [get_full_name [get_cells -of_objects $capture]]/CLK]
            set lag [expr {[clock_arrival $capture_clock rise max] - $sram_rise}]

            set verdict [expr {$margin < 0 ? "short" : "ok"}]
            if {$lag >= $model_hold} {
                append verdict ", lags"
            }
            puts [format "%-18s %-7s %7s %7s %9s %7s %6s  %s, %s" $sram "\[$high:$low\]" [ns $slack] [ns $access] \
                [ns $absorbed] [ns $margin] [ns $lag] [get_full_name $capture] $verdict]
        }
    }
    puts "Times in ns at ss_100C_1v60. Access is the timed delay from the falling edge at clk1 to dout1"
    puts "(typical view with the late derate), absorbed is access plus slack, and margin is absorbed"
    puts "less the model's $model_delay ns. Lag is the rising edge at the capturing register less the one"
    puts "at clk1, both late, against the model's $model_hold ns hold of dout1. The SRAMs have a typical"
    puts "view only, so every figure is an estimate."
} message]} {
    puts "margin: error: $message"
    exit 1
}
puts "margin: done"
