set level $::env(LAYOUT_LEVEL)
set failures 0

proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area {box} {
    return [expr {([um [$box xMax]] - [um [$box xMin]]) * ([um [$box yMax]] - [um [$box yMin]])}]
}

# area of the union of rectangles {x0 y0 x1 y1}, on the grid of their edges
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -real -unique $xs]
    set total 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set top -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y1 <= $top} continue
            set covered [expr {$covered + $y1 - max($y0, $top)}]
            set top $y1
        }
        set total [expr {$total + ($right - $left) * $covered}]
    }
    return $total
}

proc stats {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

if {[catch {
    define_corners slow
    foreach file $::env(LAYOUT_LIBERTY) {
        read_liberty $file
    }
    read_db $::env(LAYOUT_DB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    puts [format "design %s, die %.2f x %.2f um, core %.2f x %.2f um" [$block getName] \
        [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

    # utilization
    set kinds {cells taps decap fill}
    foreach kind $kinds {
        set count($kind) 0
        set used($kind) 0.0
    }
    set cx0 [um [$core xMin]]
    set cy0 [um [$core yMin]]
    set cx1 [um [$core xMax]]
    set cy1 [um [$core yMax]]
    set blocked {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend macros $inst
            lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            continue
        }
        set type [$master getType]
        if {$type eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[string match *decap* [$master getName]]} {
            set kind decap
        } elseif {$type eq "CORE_SPACER"} {
            set kind fill
        } else {
            set kind cells
        }
        incr count($kind)
        set used($kind) [expr {$used($kind) + [area $box]}]
    }
    set macro_area [union_area $blocked]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set clipped {}
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $cx0)}]
        set y0 [expr {max($y0, $cy0)}]
        set x1 [expr {min($x1, $cx1)}]
        set y1 [expr {min($y1, $cy1)}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend clipped [list $x0 $y0 $x1 $y1]
        }
    }
    set core_area [area $core]
    set blocked_area [union_area $clipped]
    set free_area [expr {$core_area - $blocked_area}]
    if {$count(cells) == 0 || $free_area <= 0} {
        error "no standard cells or no free core area"
    }
    puts [format "utilization %.1f%%: cells %.0f um2 over %.0f um2 (core %.0f um2 less %.0f um2 of macros and blockages)" \
        [expr {100.0 * $used(cells) / $free_area}] $used(cells) $free_area $core_area $blocked_area]
    puts [format "  %-6s %8s %12s %8s" kind count "area (um2)" "of free"]
    foreach kind $kinds {
        puts [format "  %-6s %8d %12.0f %7.1f%%" $kind $count($kind) $used($kind) [expr {100.0 * $used($kind) / $free_area}]]
    }
    puts [format "  %-6s %8d %12.0f" macros [llength $macros] $macro_area]

    # signal routing
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }

    # PLL keep-out with its halo, from the die as the specification places it
    if {$level eq "top"} {
        set halo 20.0
        set width [expr {[um [$die dx]] / 5.0}]
        set height [expr {[um [$die dy]] / 8.0}]
        set kx0 [expr {[um [$die xMin]] + ([um [$die dx]] - $width) / 2.0 - $halo}]
        set kx1 [expr {$kx0 + $width + 2.0 * $halo}]
        set ky0 [um [$die yMin]]
        set ky1 [expr {$ky0 + $height + $halo}]
        puts [format "keep-out with halo: %.3f %.3f %.3f %.3f um" $kx0 $ky0 $kx1 $ky1]
        set dbu [$block getDbUnitsPerMicron]
        set x0 [expr {round($kx0 * $dbu)}]
        set y0 [expr {round($ky0 * $dbu)}]
        set x1 [expr {round($kx1 * $dbu)}]
        set y1 [expr {round($ky1 * $dbu)}]

        set inside {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend inside [$inst getName]
            }
        }
        check keepout_instances [expr {[llength $inside] == 0}] \
            "[llength $inside] of [llength [$block getInsts]] instances inside [lrange $inside 0 4]"

        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set walker [odb::dbWirePathItr]
        set shapes 0
        set signal {}
        set supply {}
        foreach net [$block getNets] {
            set name [$net getName]
            set power [expr {[$net getSigType] in {POWER GROUND}}]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                $walker begin $wire
                while {[$walker getNextPath $path]} {
                    while {[$walker getNextShape $shape]} {
                        set box [$shape cget -shape]
                        incr shapes
                        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                            lappend signal $name
                        }
                    }
                }
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    incr shapes
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        if {$power} {
                            lappend supply $name
                        } else {
                            lappend signal $name
                        }
                    }
                }
            }
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    incr shapes
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        lappend signal [$bterm getName]
                    }
                }
            }
        }
        set signal_nets [lsort -unique $signal]
        check keepout_signal_routing [expr {[llength $signal] == 0}] \
            "[llength $signal] shapes of [llength $signal_nets] nets or pins inside [lrange $signal_nets 0 4]"
        check keepout_supply_routing [expr {[llength $supply] == 0}] \
            "[llength $supply] supply shapes inside [lrange [lsort -unique $supply] 0 4]"
        check routed $routed [expr {$routed ? "$shapes wire, via and pin shapes looked at" \
            : "no signal net has routing, so the keep-out is not checked for it"}]
    }

    # parasitics: extracted from the routing, or estimated from placement where there is none
    if {$routed} {
        define_process_corner -ext_model_index 0 slow
        extract_parasitics -ext_model_file $::env(LAYOUT_RULES)
        write_spef $::env(LAYOUT_SPEF)
        read_spef $::env(LAYOUT_SPEF)
        puts "parasitics: extracted with [file tail $::env(LAYOUT_RULES)]"
    } else {
        source $::env(LAYOUT_ROOT)/flow/common/rc.tcl
        estimate_parasitics -placement
        puts "parasitics: estimated from placement, as the database has no routing"
    }
    set ::clock_tree_built 1
    read_sdc $::env(LAYOUT_SDC)
    set_propagated_clock [all_clocks]

    # clock insertion delay: late arrival of the rising edge at ss
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set gate 0
        foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} continue
        if {![sta::is_clock $pin]} {
            error "no clock reaches [get_full_name $pin]"
        }
        lappend registers [get_property $pin arrival_max_rise]
    }
    if {![llength $registers]} {
        error "no register clock pins"
    }
    foreach value $registers {
        if {![string is double -strict $value]} {
            error "a register clock pin has no arrival ($value)"
        }
    }
    lassign [stats $registers] low mean high
    puts [format "clock registers %d: insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
        [llength $registers] $low $mean $high [expr {$high - $low}]]
    foreach inst $macros {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![sta::is_clock $pin]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                error "[get_full_name $pin] has no arrival ($arrival)"
            }
            set master [[$inst getMaster] getName]
            lappend pins($master) [format "%s %.3f" [get_full_name $pin] $arrival]
            lappend arrivals($master) $arrival
        }
    }
    foreach master [lsort [array names pins]] {
        lassign [stats $arrivals($master)] low mean high
        puts [format "clock pins of %s %d: min %.3f mean %.3f max %.3f ns" $master [llength $pins($master)] $low $mean $high]
        foreach line $pins($master) {
            puts "  $line"
        }
    }
    if {$level eq "top" && [llength [array names pins]] != 3} {
        error "clock pins found on [llength [array names pins]] kinds of macro, not 3"
    }
    report_clock_skew -setup -digits 3
    report_clock_skew -hold -digits 3
} message]} {
    puts "measure: $message"
    puts "LAYOUT FAIL: the measurements could not be made"
    exit 1
}

if {$failures} {
    puts "LAYOUT FAIL: $failures checks failed"
    exit 1
}
puts "LAYOUT PASS"
