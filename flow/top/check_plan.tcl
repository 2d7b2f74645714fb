source $::env(COMMON_FLOW)/scan.tcl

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

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1}]
}

# follow a net through buffers and report the pins it reaches
proc reach {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || [$current getName] in $seen} continue
        lappend seen [$current getName]
        foreach bterm [$current getBTerms] {
            lappend found [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[$iterm isInputSignal]} {
                lappend found "[$inst getName]/$pin"
            }
        }
    }
    return $found
}

if {[catch {
    read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]

    # die
    set aspect [expr {$width / $height}]
    check die [expr {abs($aspect / (4.0 / 3.0) - 1.0) < 0.005}] \
        [format "%.2f x %.2f um, aspect %.4f" $width $height $aspect]

    # PLL keep-out
    set keep_width [expr {$width / 5.0}]
    set keep_height [expr {$height / 8.0}]
    set halo 20.0
    set kx0 [expr {($width - $keep_width) / 2.0 - $halo}]
    set kx1 [expr {($width + $keep_width) / 2.0 + $halo}]
    set ky1 [expr {$keep_height + $halo}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [um [$box xMin]] <= $kx0 + 0.01 && [um [$box xMax]] >= $kx1 - 0.01 \
                && [um [$box yMin]] <= 0.01 && [um [$box yMax]] >= $ky1 - 0.01} {
            set covered 1
        }
    }
    check keepout_placement $covered [format "hard blockage over %.2f %.2f %.2f %.2f" $kx0 0.0 $kx1 $ky1]
    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[um [$box xMin]] <= $kx0 + 0.01 && [um [$box xMax]] >= $kx1 - 0.01 \
                && [um [$box yMin]] <= 0.01 && [um [$box yMax]] >= $ky1 - 0.01} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer {met1 met2 met3 met4 met5} {
        if {$layer ni $layers} { lappend missing $layer }
    }
    check keepout_routing [expr {[llength $missing] == 0}] "routing blockages on met1 to met5, missing: $missing"
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $kx0 0.0 $kx1 $ky1]} { lappend inside [$inst getName] }
    }
    check keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside [lrange $inside 0 4]"
    set shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box $kx0 0.0 $kx1 $ky1]} { incr shapes }
            }
        }
    }
    check keepout_grid [expr {$shapes == 0}] "$shapes supply shapes inside"

    # pin sides
    set sides {ev* top cmd_* left clk left rst_n left hist_* right scan_* bottom}
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        set side ""
        foreach {pattern edge} $sides {
            if {[string match $pattern $name]} { set side $edge; break }
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
                set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
                set at [expr {$y > $height - 1 ? "top" : $y < 1 ? "bottom" : $x < 1 ? "left" : $x > $width - 1 ? "right" : "inside"}]
                if {$at ne $side || ($side eq "bottom" && $x > $kx0 && $x < $kx1)} {
                    lappend wrong "$name:$at"
                }
                incr count
            }
        }
    }
    check pin_sides [expr {[llength $wrong] == 0 && $count > 0}] "$count pins, misplaced: [lrange $wrong 0 9]"

    # macros and their orientation
    set wanted {u_lane0 R0 u_lane1 MY u_lane2 R180 u_lane3 MX u_bank0 R180 u_bank1 MX u_bank2 MY u_bank3 R0 u_skew_map MX}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp {^(u_lane[0-3]|u_bank[0-3]|u_skew_map)(/u_sram)?$} [$inst getName] -> key]} {
            dict set macros $key $inst
        }
    }
    foreach {key orient} $wanted {
        if {![dict exists $macros $key]} {
            check orient_$key 0 "no instance"
            continue
        }
        set inst [dict get $macros $key]
        check orient_$key [expr {[$inst getOrient] eq $orient && [$inst isFixed]}] \
            "[$inst getName] [$inst getOrient], wanted $orient, fixed [$inst isFixed]"
    }

    # lanes in their corners, banks around the cross with read data and write port facing it
    set centre_x [expr {$width / 2}]
    set quadrant {u_lane0 {-1 1} u_lane1 {1 1} u_lane2 {1 -1} u_lane3 {-1 -1} u_bank0 {-1 1} u_bank1 {1 1} u_bank2 {-1 -1} u_bank3 {1 -1}}
    set cross_x [expr {([um [[[dict get $macros u_bank0] getBBox] xMax]] + [um [[[dict get $macros u_bank1] getBBox] xMin]]) / 2}]
    set cross_y [expr {([um [[[dict get $macros u_bank2] getBBox] yMax]] + [um [[[dict get $macros u_bank0] getBBox] yMin]]) / 2}]
    dict for {key signs} $quadrant {
        lassign $signs sx sy
        set box [[dict get $macros $key] getBBox]
        set mx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set my [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        set reference_y [expr {[string match u_lane* $key] ? $height / 2 : $cross_y}]
        set reference_x [expr {[string match u_lane* $key] ? $centre_x : $cross_x}]
        check place_$key [expr {($mx - $reference_x) * $sx > 0 && ($my - $reference_y) * $sy > 0}] \
            [format "centre %.1f %.1f" $mx $my]
    }
    foreach key {u_bank0 u_bank1 u_bank2 u_bank3} {
        set inst [dict get $macros $key]
        set box [$inst getBBox]
        set dout [[$inst findITerm {dout1[0]}] getBBox]
        set clock [[$inst findITerm clk1] getBBox]
        set select [[$inst findITerm csb0] getBBox]
        set dout_y [expr {([um [$dout yMin]] + [um [$dout yMax]]) / 2}]
        set select_x [expr {([um [$select xMin]] + [um [$select xMax]]) / 2}]
        set clock_y [expr {([um [$clock yMin]] + [um [$clock yMax]]) / 2}]
        set near_y [expr {abs([um [$box yMin]] - $cross_y) < abs([um [$box yMax]] - $cross_y) ? [um [$box yMin]] : [um [$box yMax]]}]
        set near_x [expr {abs([um [$box xMin]] - $cross_x) < abs([um [$box xMax]] - $cross_x) ? [um [$box xMin]] : [um [$box xMax]]}]
        check cross_$key [expr {abs($dout_y - $near_y) < 2 && abs($clock_y - $near_y) < 2 && abs($select_x - $near_x) < 2}] \
            [format "dout1 and clk1 on y %.1f, csb0 on x %.1f, cross edges y %.1f x %.1f" $dout_y $select_x $near_y $near_x]
    }

    # gaps between facing hard blocks: a plain channel of 30 um at most, or a region that holds logic
    set keys [dict keys $macros]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
        lappend cells [$inst getBBox]
    }
    foreach first $keys {
        foreach second $keys {
            if {[string compare $first $second] >= 0} continue
            set a [[dict get $macros $first] getBBox]
            set b [[dict get $macros $second] getBBox]
            set x_gap [expr {max([um [$b xMin]] - [um [$a xMax]], [um [$a xMin]] - [um [$b xMax]])}]
            set y_gap [expr {max([um [$b yMin]] - [um [$a yMax]], [um [$a yMin]] - [um [$b yMax]])}]
            if {$x_gap > 0 && $y_gap < 0} {
                set gap $x_gap
                set x0 [expr {min([um [$a xMax]], [um [$b xMax]])}]
                set x1 [expr {max([um [$a xMin]], [um [$b xMin]])}]
                set y0 [expr {max([um [$a yMin]], [um [$b yMin]])}]
                set y1 [expr {min([um [$a yMax]], [um [$b yMax]])}]
            } elseif {$y_gap > 0 && $x_gap < 0} {
                set gap $y_gap
                set y0 [expr {min([um [$a yMax]], [um [$b yMax]])}]
                set y1 [expr {max([um [$a yMin]], [um [$b yMin]])}]
                set x0 [expr {max([um [$a xMin]], [um [$b xMin]])}]
                set x1 [expr {min([um [$a xMax]], [um [$b xMax]])}]
            } else {
                continue
            }
            # a gap with another block inside it is not a channel between these two
            set blocked 0
            foreach other $keys {
                if {$other eq $first || $other eq $second} continue
                if {[overlaps [[dict get $macros $other] getBBox] $x0 $y0 $x1 $y1]} { set blocked 1 }
            }
            if {$blocked} continue
            set held 0
            foreach box $cells {
                if {[overlaps $box $x0 $y0 $x1 $y1]} { incr held }
            }
            set sram_pair [expr {![string match u_lane* $first] && ![string match u_lane* $second]}]
            if {$gap <= 30.0 + 1e-6} {
                set ok [expr {!$sram_pair}]
            } else {
                set ok [expr {$held > 0 && (!$sram_pair || $gap >= 60.0)}]
            }
            check channel_${first}_$second $ok [format "%.2f um, %d cells" $gap $held]
        }
    }

    # routing layers
    set lowest $::env(MIN_ROUTING_LAYER)
    set highest $::env(MAX_ROUTING_LAYER)
    check routing_layers [expr {$lowest eq "met1" && $highest eq "met5"}] "$lowest to $highest"

    # supply feeds at both ends of the met5 straps
    set feeds {}
    foreach net_name {VDD VSS} {
        set bterm [$block findBTerm $net_name]
        set west 0
        set east 0
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "met5"} continue
                    if {[$box xMin] == [$die xMin]} { incr west }
                    if {[$box xMax] == [$die xMax]} { incr east }
                }
            }
        }
        lappend feeds "$net_name $west west $east east"
        check feeds_$net_name [expr {$west > 0 && $east > 0 && abs($west - $east) <= 8}] "$west west, $east east"
    }

    # scan: ten chains from scan_in to scan_out, each lane chain through its lane and then a run of top flops
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $::env(LANE_RESULTS)/3_place.odb
    set lane_flops 0
    foreach inst [[[$lane_db getChip] getBlock] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr lane_flops }
    }
    odb::dbDatabase_destroy $lane_db
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops [$inst getName] }
    }
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < 10} {incr chain} {
        set lane_pin [expr {$chain < 8 ? "u_lane[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]" : ""}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        set ended 0
        set through_lane 0
        while {$length <= [llength $flops] + 4 * $lane_flops} {
            set loads [reach $net]
            set next [lsearch -all -inline -glob $loads */SCD]
            if {[llength $next] == 0 && "scan_out\[$chain\]" in $loads} {
                set ended 1
                break
            }
            if {$lane_pin ne "" && [llength $next] == 0 && $lane_pin in $loads} {
                set lane [dict get $macros [file dirname $lane_pin]]
                set net [[$lane findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
                set length [expr {$length + ($lane_flops + $chain % 2) / 2}]
                set lane_pin ""
                set through_lane 1
                continue
            }
            if {[llength $next] != 1} break
            set last [file dirname [lindex $next 0]]
            lappend on_chain $last
            incr length
            set net [[[$block findInst $last] findITerm Q] getNet]
        }
        lappend lengths $length
        set whole [expr {$ended && ($chain >= 8 || $through_lane) && ![string match *u_reset_sync*stage1* $last]}]
        check scan_$chain $whole "$length flops, last top flop $last"
    }
    check scan_cover [expr {[llength [lsort -unique $on_chain]] == [llength $flops]}] \
        "[llength [lsort -unique $on_chain]] of [llength $flops] top scan flops on the chains"
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check scan_balance [expr {$longest - $shortest <= 10}] "chains of $shortest to $longest flops"
} message]} {
    puts "FAIL  check_plan could not run: $message"
    exit 1
}

puts [expr {$failures ? "check_plan: $failures failed" : "check_plan: all passed"}]
exit [expr {$failures > 0}]
