# Nets routed through a macro. Timing repair after the first pass of global
# routing adds buffers whose nets are routed incrementally with leave to
# overflow. In run top-32 (repeated in trial e4) the congestion report
# after the repairs listed 345 gcells over, 169 of them inside the banks,
# where a bank has no capacity below met5, and 19 nets had guides more than
# 10 um inside a bank. met5 cannot take them either, since its power straps
# cross every bank 13.6 um apart, so detailed routing climbed to met5 at the
# bank's edge and held a short with a strap through every iteration
# (top-31, top-32, trial e3). Neither a region adjustment nor routing
# obstructions over the banks changed global routing, rerouting only those
# nets chose the same paths (trial e4), and after a second whole pass
# following the repairs the congestion report still listed 106 gcells over,
# 41 inside banks, with 6 such nets (trial e6). This file names them, so
# that a run can be judged at global routing.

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

proc ::report_macro_crossings {} {
    set crossings [::macro_crossings 10.0]
    dict for {name macros} $crossings {
        utl::info FLW 992 "macro crossing: $name through [join [dict keys $macros] {, }]"
    }
    if {[dict size $crossings]} {
        utl::warn FLW 993 "macro crossings: [dict size $crossings] nets routed through a macro below the top layer"
    } else {
        utl::info FLW 991 "macro crossings: none"
    }
    return [dict size $crossings]
}
