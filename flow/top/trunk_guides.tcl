# Straight guides for the clock's upper nets
# Global routing takes the clock's upper nets, the ones that drive a tree
# cell, a gate or a macro, through the horizontal arm, where met1 and met3
# are crowded, in steps between met3 and met4: in run top-36 the west
# trunk net ran 2,064 um for 597 um. met4 and met5 are nearly free (under
# 10% used). Each such net longer than min_um gets guides of its own: a
# spine on met5 along its driver's gcell row, a branch on met4 down each
# load's column, and a via stack at each pin, every band and stack three
# gcells wide on long nets. Where a met4 segment would cross a macro, or a segment an
# obstruction of its layer, the spine runs on met4 along the driver's
# column and the branches on met5 instead; where both would, the net keeps
# global routing's guides.
# met5 holds one or two tracks per gcell row between its power straps,
# which lie 13.6 um apart, so each row spine takes a met5 track of its
# own: the one nearest the driver, within three rows of the driver's, that
# clears the straps and the spines before it at the net's spacing (3.2 um
# under the clock's non-default rule, 1.6 um otherwise), in a row with
# more such tracks than other nets' met5 guides there. Its guides run
# along that track's row, with a branch from the driver down to it; a net
# that finds no such track keeps global routing's guides, whose routes
# global routing fitted to the layers' capacity (their met5 segments are
# not counted against the spines). In run top-38 three spines from drivers
# side by side shared one row with two tracks: the third net,
# delaynet_16_clk, under the non-default rule, detoured on met3 and met4
# and held a met4 short with clknet_1_0_0_accumulate_clk from the 23rd
# detailed routing iteration on.

namespace eval ::trunk_guides {}

proc ::trunk_guides::upper_nets {min_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
        set driver NULL
        set upper 0
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set master [[$iterm getInst] getMaster]
            lappend loads $iterm
            if {[string match *__diode* [$master getName]]} continue
            if {[$master isBlock] || [string match *lclkp* [$master getName]]} {
                set upper 1
            } elseif {![$master isSequential]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set upper 1
                    }
                }
            }
        }
        if {!$upper || $driver eq "NULL"} continue
        lassign [$driver getAvgXY] ok x y
        set reach 0
        foreach load $loads {
            lassign [$load getAvgXY] ok lx ly
            set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
        }
        if {$reach >= $min_um * $dbu} {
            lappend nets [list $net $driver $loads [expr {$reach / double($dbu)}]]
        }
    }
    return $nets
}

# gcell index of a coordinate along a grid
proc ::trunk_guides::index {grid value} {
    set low 0
    set high [expr {[llength $grid] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $grid $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

# box of gcells c0..c1, r0..r1, clipped to the grid
proc ::trunk_guides::box {c0 r0 c1 r1} {
    variable xs
    variable ys
    variable die
    lassign [list [expr {max(0, min($c0, $c1))}] [expr {min([llength $xs] - 1, max($c0, $c1))}]] c0 c1
    lassign [list [expr {max(0, min($r0, $r1))}] [expr {min([llength $ys] - 1, max($r0, $r1))}]] r0 r1
    set x1 [expr {$c1 + 1 < [llength $xs] ? [lindex $xs [expr {$c1 + 1}]] : [$die xMax]}]
    set y1 [expr {$r1 + 1 < [llength $ys] ? [lindex $ys [expr {$r1 + 1}]] : [$die yMax]}]
    return [odb::new_Rect [lindex $xs $c0] [lindex $ys $r0] $x1 $y1]
}

proc ::trunk_guides::crosses {layer box} {
    variable blockers
    foreach macro [dict get $blockers $layer] {
        if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]
                && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
            return 1
        }
    }
    return 0
}

# met5's track positions and what blocks them: power straps and routing
# obstructions, as {yMin yMax xMin xMax}
proc ::trunk_guides::met5_setup {block tech upper} {
    variable tracks
    variable straps
    variable width
    variable ys
    variable taken {}
    variable signals [dict create]
    set met5 [$tech findLayer met5]
    set width [$met5 getWidth]
    set tracks [[$block findTrackGrid $met5] getGridY]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
                lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $met5} {
            lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    # each met5 guide of another net takes a track in each of its rows
    foreach net [$block getNets] {
        if {[dict exists $upper [$net getName]]} continue
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $met5} continue
            set box [$guide getBox]
            set first [index $ys [$box yMin]]
            set last [index $ys [expr {[$box yMax] - 1}]]
            for {set row $first} {$row <= $last} {incr row} {
                dict lappend signals $row [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# a net's met5 spacing: its non-default rule's, or the layer's
proc ::trunk_guides::met5_spacing {net tech} {
    set met5 [$tech findLayer met5]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $met5]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getSpacing]
        }
    }
    return [$met5 getSpacing]
}

# whether a met5 wire on track y over x0..x1 clears the straps and the
# spines taken before it, at spacing s
proc ::trunk_guides::track_free {y s x0 x1} {
    variable straps
    variable taken
    variable width
    set low [expr {$y - $width / 2 - $s}]
    set high [expr {$y + $width / 2 + $s}]
    foreach strap $straps {
        lassign $strap y0 y1 sx0 sx1
        if {$sx0 < $x1 && $sx1 > $x0 && $y0 < $high && $y1 > $low} {
            return 0
        }
    }
    foreach spine $taken {
        lassign $spine ty ts tx0 tx1
        if {$tx0 < $x1 && $tx1 > $x0 && abs($ty - $y) < $width + max($s, $ts)} {
            return 0
        }
    }
    return 1
}

# the free met5 track nearest y0 within three gcell rows of row r, as
# {track row}; {} when there is none. A row's free tracks must outnumber
# the other nets' met5 guides over the same columns, and no met4 branch
# from a pin to the row may cross a macro that its branch to row r does
# not: the driver's branch of a spine moved one row up ran into bank 0's
# SRAM in trial top-41.
proc ::trunk_guides::pick_track {r y0 s x0 x1 pins} {
    variable tracks
    variable ys
    variable die
    variable signals
    foreach offset {0 1 -1 2 -2 3 -3} {
        set row [expr {$r + $offset}]
        if {$row < 0 || $row >= [llength $ys]} continue
        set blocked 0
        foreach pin $pins {
            lassign $pin c pr
            if {[crosses met4 [box $c $row $c $pr]] && ![crosses met4 [box $c $r $c $pr]]} {
                set blocked 1
                break
            }
        }
        if {$blocked} continue
        set low [lindex $ys $row]
        set high [expr {$row + 1 < [llength $ys] ? [lindex $ys [expr {$row + 1}]] : [$die yMax]}]
        set others 0
        if {[dict exists $signals $row]} {
            foreach span [dict get $signals $row] {
                lassign $span sx0 sx1
                if {$sx0 < $x1 && $sx1 > $x0} {
                    incr others
                }
            }
        }
        set found {}
        set free 0
        foreach y $tracks {
            if {$y < $low || $y >= $high || ![track_free $y $s $x0 $x1]} continue
            incr free
            if {$found eq "" || abs($y - $y0) < abs($found - $y0)} {
                set found $y
            }
        }
        if {$free > $others} {
            return [list $found $row]
        }
    }
    return {}
}

proc ::trunk_guides::guide {net layer via box} {
    variable tech
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
}

# only the named nets when names is given; nets shorter than wide_um get
# bands and stacks one gcell wide, since on a short net the wider band's
# wander is a large share of its length
proc ::trunk_guides::apply {min_um {names ""} {wide_um 400}} {
    variable xs
    variable ys
    variable die
    variable blockers
    variable tech
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    # macros block met4, and routing obstructions the layers they name
    set blockers [dict create met4 {} met5 {}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict lappend blockers met4 [$inst getBBox]
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {[dict exists $blockers $layer]} {
            dict lappend blockers $layer $box
        }
    }

    set nets [upper_nets $min_um]
    set upper [dict create]
    foreach entry $nets {
        dict set upper [[lindex $entry 0] getName] 1
    }
    met5_setup $block $tech $upper
    set rebuilt {}
    set kept {}
    set moved {}
    set crowded {}
    foreach entry $nets {
        lassign $entry net driver loads reach
        set half [expr {$reach < $wide_um ? 0 : 1}]
        lassign [$driver getAvgXY] ok x y
        set dc [index $xs $x]
        set dr [index $ys $y]
        set pins [list [list $dc $dr]]
        foreach load $loads {
            lassign [$load getAvgXY] ok lx ly
            lappend pins [list [index $xs $lx] [index $ys $ly]]
        }

        # spine along the driver's row on met5 and branches on met4, or the
        # spine along its column on met4 and branches on met5
        set plan {}
        foreach orientation {row column} {
            set spine_low [expr {$orientation eq "row" ? $dc : $dr}]
            set spine_high $spine_low
            foreach pin [lrange $pins 1 end] {
                lassign $pin c r
                set along [expr {$orientation eq "row" ? $c : $r}]
                set spine_low [expr {min($spine_low, $along)}]
                set spine_high [expr {max($spine_high, $along)}]
            }
            # the row spine's row: that of its met5 track, or the driver's
            # when no track is free
            set sr $dr
            set track {}
            if {$orientation eq "row"} {
                set x0 [lindex $xs $spine_low]
                set x1 [expr {$spine_high + 1 < [llength $xs] ? [lindex $xs [expr {$spine_high + 1}]] : [$die xMax]}]
                set track [pick_track $dr $y [met5_spacing $net $tech] $x0 $x1 $pins]
                if {$track eq ""} {
                    lappend crowded [$net getName]
                    break
                }
                set sr [lindex $track 1]
            }
            set branches {}
            set clear 1
            foreach pin [expr {$orientation eq "row" && $sr != $dr ? $pins : [lrange $pins 1 end]}] {
                lassign $pin c r
                if {$orientation eq "row"} {
                    set branch [box [expr {$c - $half}] $sr [expr {$c + $half}] $r]
                    set line [box $c [expr {min($sr, $r) + 2}] $c [expr {max($sr, $r) - 2}]]
                    set layer met4
                    set span [expr {abs($r - $sr)}]
                } else {
                    set branch [box $dc [expr {$r - $half}] $c [expr {$r + $half}]]
                    set line [box [expr {min($dc, $c) + 2}] $r [expr {max($dc, $c) - 2}] $r]
                    set layer met5
                    set span [expr {abs($r - $dr) + abs($c - $dc)}]
                }
                lappend branches $branch
                if {$span > 4 && [crosses $layer $line]} {
                    set clear 0
                }
            }
            if {$orientation eq "row"} {
                set spine [box $spine_low [expr {$sr - $half}] $spine_high [expr {$sr + $half}]]
                set line [box [expr {$spine_low + 2}] $sr [expr {$spine_high - 2}] $sr]
                set layer met5
            } else {
                set spine [box [expr {$dc - $half}] $spine_low [expr {$dc + $half}] $spine_high]
                set line [box $dc [expr {$spine_low + 2}] $dc [expr {$spine_high - 2}]]
                set layer met4
            }
            if {$spine_high - $spine_low > 4 && [crosses $layer $line]} {
                set clear 0
            }
            if {$clear} {
                set plan [list $orientation $spine $branches]
                if {$orientation eq "row"} {
                    variable taken
                    lappend taken [list [lindex $track 0] [met5_spacing $net $tech] $x0 $x1]
                    if {$sr != $dr} {
                        lappend moved [$net getName]
                    }
                }
                break
            }
        }
        # every net takes its track, so that a call for named nets plans
        # as a call for all does
        if {$names ne "" && [$net getName] ni $names} continue
        if {$plan eq ""} {
            lappend kept [$net getName]
            continue
        }

        lassign $plan orientation spine branches
        $net clearGuides
        set spine_layer [expr {$orientation eq "row" ? "met5" : "met4"}]
        set branch_layer [expr {$orientation eq "row" ? "met4" : "met5"}]
        guide $net $spine_layer $spine_layer $spine
        guide $net met4 met5 $spine
        foreach branch $branches {
            guide $net $branch_layer $branch_layer $branch
            guide $net met4 met5 $branch
        }
        foreach pin $pins {
            lassign $pin c r
            set cell [box [expr {$c - $half}] [expr {$r - $half}] [expr {$c + $half}] [expr {$r + $half}]]
            set first [guide $net li1 met1 $cell]
            $first setIsConnectedToTerm 1
            guide $net met1 met2 $cell
            guide $net met2 met3 $cell
            guide $net met3 met4 $cell
            guide $net met4 met5 $cell
        }
        lappend rebuilt [$net getName]
    }
    utl::info FLW 965 "trunk guides: [llength $rebuilt] clock nets rebuilt on met4 and met5, [llength $kept] kept as routed: $kept"
    utl::info FLW 967 "trunk guides: [llength $moved] row spines off their driver's row: $moved"
    if {$crowded ne ""} {
        utl::warn FLW 968 "trunk guides: [llength $crowded] nets found no free met5 track within three rows and keep global routing's guides: $crowded"
    }
    return $rebuilt
}
