source [file join [file dirname [info script]] plan.tcl]

# The read data pins drive 27 fF at most and their data arrives half a cycle
# late, so every register they feed is fixed in the rows beside its pin.
plan::read_die
set block [ord::get_db_block]
set reach [plan::dbu 40.0]

proc free_span {row_busy x0 width} {
    foreach span $row_busy {
        lassign $span start end
        if {$x0 < $end && $x0 + $width > $start} { return 0 }
    }
    return 1
}

foreach key {u_bank0 u_bank1 u_bank2 u_bank3 u_skew_map} {
    set sram [dict get [plan::find_macros] $key]
    set box [$sram getBBox]

    # rows on the side of the read data pins, nearest first
    set sample [[$sram findITerm {dout1[0]}] getBBox]
    set below [expr {[$sample yMin] - [$box yMin] < [$box yMax] - [$sample yMax]}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} continue
        set distance [expr {$below ? [$box yMin] - [$row_box yMax] : [$row_box yMin] - [$box yMax]}]
        if {$distance >= [plan::dbu $plan::macro_halo] && $distance < $reach} {
            lappend rows [list $distance $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

    # cells already in those rows
    set busy {}
    foreach row $rows {
        set row_box [$row getBBox]
        set spans {}
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} continue
            set inst_box [$inst getBBox]
            if {[$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin] &&
                [$inst_box xMax] > [$row_box xMin] && [$inst_box xMin] < [$row_box xMax]} {
                lappend spans [list [$inst_box xMin] [$inst_box xMax]]
            }
        }
        dict set busy $row $spans
    }

    set placed 0
    set worst 0
    foreach iterm [$sram getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set flop [$load getInst]
            set width [[$flop getMaster] getWidth]
            set best {}
            foreach row $rows {
                set row_box [$row getBBox]
                set site [$row getSpacing]
                set origin [$row_box xMin]
                set target [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
                for {set step 0} {$step * $site < $reach} {incr step} {
                    foreach x [list [expr {$target + $step * $site}] [expr {$target - $step * $site}]] {
                        if {$x < $origin || $x + $width > [$row_box xMax]} continue
                        if {![free_span [dict get $busy $row] $x $width]} continue
                        set cost [expr {abs($x + $width / 2 - $pin_x) + abs([$row_box yMin] - [$pin yMin])}]
                        if {![llength $best] || $cost < [lindex $best 0]} {
                            set best [list $cost $row $x]
                        }
                        break
                    }
                    if {[llength $best]} break
                }
            }
            if {![llength $best]} {
                error "plan: no room beside $key for [$flop getName]"
            }
            lassign $best cost row x
            $flop setOrient [$row getOrient]
            $flop setLocation $x [[$row getBBox] yMin]
            $flop setPlacementStatus FIRM
            dict lappend busy $row [list $x [expr {$x + $width}]]
            set worst [expr {max($worst, $cost)}]
            incr placed
        }
    }
    puts [format "plan: %d read data registers of %s fixed beside its pins, farthest %.1f um" \
        $placed $key [plan::microns $worst]]
}
