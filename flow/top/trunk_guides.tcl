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

    set rebuilt {}
    set kept {}
    foreach entry [upper_nets $min_um] {
        lassign $entry net driver loads reach
        if {$names ne "" && [$net getName] ni $names} continue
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
            set branches {}
            set clear 1
            foreach pin [lrange $pins 1 end] {
                lassign $pin c r
                if {$orientation eq "row"} {
                    set spine_low [expr {min($spine_low, $c)}]
                    set spine_high [expr {max($spine_high, $c)}]
                    set branch [box [expr {$c - $half}] $dr [expr {$c + $half}] $r]
                    set line [box $c [expr {min($dr, $r) + 2}] $c [expr {max($dr, $r) - 2}]]
                    set layer met4
                } else {
                    set spine_low [expr {min($spine_low, $r)}]
                    set spine_high [expr {max($spine_high, $r)}]
                    set branch [box $dc [expr {$r - $half}] $c [expr {$r + $half}]]
                    set line [box [expr {min($dc, $c) + 2}] $r [expr {max($dc, $c) - 2}] $r]
                    set layer met5
                }
                lappend branches $branch
                if {abs($r - $dr) + abs($c - $dc) > 4 && [crosses $layer $line]} {
                    set clear 0
                }
            }
            if {$orientation eq "row"} {
                set spine [box $spine_low [expr {$dr - $half}] $spine_high [expr {$dr + $half}]]
                set line [box [expr {$spine_low + 2}] $dr [expr {$spine_high - 2}] $dr]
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
                break
            }
        }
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
    return $rebuilt
}
