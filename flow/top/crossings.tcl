# Nets routed through a macro. Timing repair after the first pass of global
# routing adds buffers whose nets are routed incrementally with leave to
# overflow, and some of those routes ran through a bank below met5: in run
# top-31 a scan net ran 65 um into bank 0 on met4, and 17 nets in all had
# guides more than 10 um inside a bank. Detailed routing cannot follow such
# a guide past the macro's shapes; it climbed to met5 beside the power strap
# at the bank's edge and held the short through every iteration, with or
# without routing obstructions over the banks (top-31, trial e3); such
# obstructions left global routing unchanged. Each
# such net is routed again, with the rest of the design's routes in place,
# until none is left or three rounds have passed.

# the nets whose guides below met5 reach more than band_um inside a macro
proc ::macro_crossings {band_um} {
    set block [ord::get_db_block]
    set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
    set top [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [expr {[$box xMin] + $band}] [expr {[$box yMin] + $band}] \
            [expr {[$box xMax] - $band}] [expr {[$box yMax] - $band}]]
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] >= [$top getRoutingLevel]} continue
            set g [$guide getBox]
            foreach box $boxes {
                lassign $box name x0 y0 x1 y1
                if {[$g xMax] > $x0 && [$g xMin] < $x1 && [$g yMax] > $y0 && [$g yMin] < $y1} {
                    dict set found [$net getName] $name 1
                }
            }
        }
    }
    return $found
}

proc ::reroute_macro_crossings {} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        set crossings [::macro_crossings 10.0]
        if {![dict size $crossings]} {
            utl::info FLW 991 "macro crossings: none"
            return
        }
        dict for {name macros} $crossings {
            utl::info FLW 992 "macro crossings, round $round: $name through [join [dict keys $macros] {, }]"
        }
        # a net is routed again once one of its pins is reconnected
        global_route -start_incremental
        dict for {name macros} $crossings {
            set net [$block findNet $name]
            set iterm [lindex [$net getITerms] 0]
            $iterm disconnect
            $iterm connect $net
        }
        global_route -end_incremental
    }
    set left [::macro_crossings 10.0]
    if {[dict size $left]} {
        utl::warn FLW 993 "macro crossings: [dict size $left] nets still routed through a macro: [join [dict keys $left] {, }]"
    } else {
        utl::info FLW 991 "macro crossings: none"
    }
}
