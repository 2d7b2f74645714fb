# ECO on the routed database, sourced after detailed routing
# (POST_DETAIL_ROUTE_TCL). It times the layout with parasitics extracted at
# each corner by the rules that sign-off uses, repairs what misses setup,
# hold, slew or capacitance, and reroutes only the nets whose pins moved,
# changed or were added.
# Each round is reported to the log; the last round's figures stand.
#
# ECO_ROUNDS          rounds at most (default 2)
# ECO_SETUP_MARGIN    setup margin in ns (default 0.02)
# ECO_HOLD_MARGIN     hold margin in ns (default 0.03)
# ECO_SPEF_STEM       the round's extraction goes to STEM_CORNER.spef
# ECO_SETUP_TRIGGER   a round runs while setup slack is below this (default 0)
# ECO_HOLD_TRIGGER    a round runs while hold slack is below this (default 0)
#
# Hooks are sourced inside a procedure: state shared with the procedures
# below lives in the eco namespace.

namespace eval ::eco {
    variable rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
    variable setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.02}]
    variable hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
    variable stem [expr {[info exists ::env(ECO_SPEF_STEM)] ? $::env(ECO_SPEF_STEM) : "$::env(RESULTS_DIR)/5_2_eco"}]
    variable setup_trigger [expr {[info exists ::env(ECO_SETUP_TRIGGER)] ? $::env(ECO_SETUP_TRIGGER) : 0.0}]
    variable hold_trigger [expr {[info exists ::env(ECO_HOLD_TRIGGER)] ? $::env(ECO_HOLD_TRIGGER) : 0.0}]
}

# Extract each corner with its own rules, in a session of its own (see
# extract.tcl), and hand the result to timing.
proc ::eco::extract {} {
    variable stem
    write_db $stem.odb
    exec env EXTRACT_ODB=$stem.odb EXTRACT_STEM=$stem $::env(OPENROAD_EXE) -no_init -no_splash -exit \
        $::env(COMMON_FLOW)/extract.tcl >@ stdout 2>@ stderr
    file delete $stem.odb
    foreach corner {slow fast} {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# worst setup and hold slack over both corners, in ns, and the pins over
# the slew and capacitance limits
proc ::eco::worst {} {
    return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# master, location and nets of every instance
proc ::eco::snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# the signal nets of every instance that was added, removed, resized or moved
proc ::eco::touched_nets {before} {
    set block [ord::get_db_block]
    set after [snapshot]
    set names {}
    dict for {name entry} $after {
        if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2]
            || [lindex [dict get $before $name] 3] ne [lindex $entry 3]} {
            lappend names {*}[lindex $entry 3]
            if {[dict exists $before $name]} {
                lappend names {*}[lindex [dict get $before $name] 3]
            }
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            lappend names {*}[lindex $entry 3]
        }
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Delay cells that hold repair put on a path that now misses setup, where
# the hold slack at the path's endpoint leaves room to take them out. The
# path is followed back from the endpoint through buffers and delay cells,
# and each delay cell's fast-corner delay is read from its pins' earliest
# arrivals. Each chosen cell becomes a plain buffer of the same pins, since
# removing it under incremental routing stopped the router (GRT-0703); the
# delay cell's whole fast delay is counted as lost to hold, which is more
# than the change takes.
# Timing repair after this puts back what hold needs.
proc ::eco::trim_hold_cells {} {
    variable hold_margin
    set block [ord::get_db_block]
    set names {}
    # the endpoints are read from the end report, since reading them from
    # path ends crashed the timer on this design (an assertion in
    # Properties::getProperty)
    sta::redirect_string_begin
    report_checks -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -format end
    set report [sta::redirect_string_end]
    set endpoints {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> endpoint]} {
            lappend endpoints $endpoint
        }
    }
    foreach endpoint $endpoints {
        set room [expr {[get_property [get_pins $endpoint] slack_min] * 1e9 - $hold_margin}]
        set iterm [$block findITerm $endpoint]
        if {$iterm eq "NULL"} continue
        set cells {}
        for {set step 0} {$step < 32} {incr step} {
            set net [$iterm getNet]
            if {$net eq "NULL"} break
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            if {[llength $inputs] != 1} break
            set master [[$inst getMaster] getName]
            if {[string match *dlygate* $master]} {
                set out [get_pins [$inst getName]/[[$driver getMTerm] getName]]
                set in [get_pins [$inst getName]/[[[lindex $inputs 0] getMTerm] getName]]
                set fast [expr {([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]) * 1e9}]
                lappend cells [list $fast [$inst getName]]
            } elseif {![string match *buf* $master]} {
                break
            }
            set iterm [lindex $inputs 0]
        }
        foreach entry [lsort -real -decreasing -index 0 $cells] {
            lassign $entry fast name
            if {$fast < $room && $name ni $names} {
                lappend names $name
                set room [expr {$room - $fast}]
            }
        }
    }
    utl::info FLW 934 "eco: [llength $names] delay cells on paths that miss setup become buffers: $names"
    foreach name $names {
        replace_cell $name sky130_fd_sc_hd__buf_2
    }
}

proc ::eco::round {index} {
    variable setup_margin
    variable hold_margin
    set block [ord::get_db_block]
    set before [snapshot]

    # Only new and resized cells may move in legalisation.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
        }
    }

    global_route -start_incremental
    # Antenna diodes added after repair load some nets beyond the slew
    # limit, and a register that legalisation moved away from its leaf
    # buffer can hang on a long branch of the tree.
    repair_design -verbose
    repair_clock_nets
    trim_hold_cells
    repair_timing -setup -setup_margin $setup_margin -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    foreach inst $locked {
        if {[dict exists $before [$inst getName]]
            && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    set nets [touched_nets $before]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 931 "eco round $index: [expr {[llength [$block getInsts]] - [dict size $before]}] instances added, [llength $nets] nets to reroute"
    global_route -end_incremental -allow_congestion
    detailed_route {*}$::all_args
    # Antenna repair on the detailed routes takes no ratio margin here: with
    # 30% it found 156 nets where the routes broke the rule on 12, and its
    # 621 diodes cost a long detailed route on top-11's database.
    set repairs 0
    while {[check_antennas] && $repairs < 3} {
        repair_antennas
        detailed_route {*}$::all_args
        incr repairs
    }
}

::eco::extract
lassign [::eco::worst] setup hold slews caps
utl::info FLW 930 "eco: routed worst setup $setup ns, hold $hold ns, $slews slew and $caps capacitance violations"
for {set index 1} {$index <= $::eco::rounds} {incr index} {
    if {$setup >= $::eco::setup_trigger && $hold >= $::eco::hold_trigger && $slews == 0 && $caps == 0} {
        break
    }
    ::eco::round $index
    ::eco::extract
    lassign [::eco::worst] setup hold slews caps
    utl::info FLW 932 "eco round $index: worst setup $setup ns, hold $hold ns, $slews slew and $caps capacitance violations"
}
if {$setup < $::eco::setup_trigger || $hold < $::eco::hold_trigger || $slews > 0 || $caps > 0} {
    utl::warn FLW 933 "eco: setup $setup ns, hold $hold ns, $slews slew and $caps capacitance violations remain after $::eco::rounds rounds"
}
