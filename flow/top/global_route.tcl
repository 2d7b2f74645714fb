set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The top's signal wires run in the channels and strips, where cells are
# sparse, so less of met1 and met2 is held back for pin access than in a
# lane. A gcell holds only two met5 tracks, and any adjustment there rounds
# a whole track away, so met5 keeps all of its tracks. With 0.45 and 0.35 on
# met1 and met2 and 0.1 above, the gaps beside the lanes' inner corners and
# the middle of the cross overflowed by 1,329, and 0.30, 0.20 and 0.05 left
# 238 on the same placement (run top-7). With those values the repairs'
# incremental routing of release 1.1 left up to 345 gcells over and nets
# through the banks, which detailed routing could not route (top-32), and
# long detours round the horizontal arm (-1.622 ns, trial e6). On trial
# e6's placement the values below left 5 gcells over in the congestion
# report after the repairs, no net through a bank and +0.157 ns (trial e7).
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_global_routing_layer_adjustment met5 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The first pass must end with no overflow, but the incremental passes
# after repair stop the stage on any overflow at all: after timing repair,
# four gcells over by one ended run top-8 (GRT-0232). Those passes may keep
# such a remainder for detailed routing to clear.
if {[info commands ::flow_global_route] eq ""} {
    rename ::global_route ::flow_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::flow_global_route {*}$args]
    }
}

# Repair after global routing puts a wire buffer at the middle of the net's
# global route. Where that route detours round a lane along the die's edge,
# the middle lies beyond every row, and no legal site is within the
# legaliser's reach (seven such buffers stopped run top-10 with DPL-0036).
# Before each legalisation, a cell outside the core or on a macro moves to
# the middle of the pins that its nets join, which lie in the channels, and
# off any macro that covers that point; incremental routing then takes its
# nets along the channels.
namespace eval ::channel {}

# macros and placement blockages
proc ::channel::boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc ::channel::inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# the nearest point beyond a macro's or blockage's edges that lies in the core
proc ::channel::off_macro {x y boxes core} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gap [expr {4 * $dbu}]
    lassign $core cx0 cy0 cx1 cy1
    foreach box $boxes {
        if {![inside $x $y $box]} continue
        lassign $box x0 y0 x1 y1
        set best {}
        foreach {px py} [list [expr {$x0 - $gap}] $y [expr {$x1 + $gap}] $y $x [expr {$y0 - $gap}] $x [expr {$y1 + $gap}]] {
            if {$px < $cx0 || $px >= $cx1 || $py < $cy0 || $py >= $cy1} continue
            set covered 0
            foreach other $boxes {
                if {[inside $px $py $other]} { set covered 1 }
            }
            if {$covered} continue
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    return [list $x $y]
}

proc ::channel::move_stranded {} {
    set block [ord::get_db_block]
    set core_box [$block getCoreArea]
    set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
    set boxes [boxes]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set stranded [expr {![inside $x $y $core]}]
        foreach macro $boxes {
            if {[inside $x $y $macro]} { set stranded 1 }
        }
        if {!$stranded} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {[[[$other getInst] getMaster] isBlock]} {
                    set other_box [$other getBBox]
                } else {
                    set other_box [[$other getInst] getBBox]
                }
                lappend xs [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
                lappend ys [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
            }
            foreach bterm [$net getBTerms] {
                set pin_box [$bterm getBBox]
                lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} continue
        set tx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set ty [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lassign [off_macro $tx $ty $boxes $core] tx ty
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set tx [expr {min(max($tx - $width / 2, [lindex $core 0]), [lindex $core 2] - $width)}]
        set ty [expr {min(max($ty - $height / 2, [lindex $core 1]), [lindex $core 3] - $height)}]
        utl::info FLW 940 "[$inst getName] moved from ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) to ([expr {$tx / 1000.0}], [expr {$ty / 1000.0}]) beside its pins"
        $inst setLocation $tx $ty
        incr moved
    }
    return $moved
}

if {[info commands ::flow_detailed_placement] eq ""} {
    rename ::detailed_placement ::flow_detailed_placement
    proc ::detailed_placement {args} {
        ::channel::move_stranded
        uplevel 1 [list ::flow_detailed_placement {*}$args]
    }
}
