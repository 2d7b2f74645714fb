# Each clock gate is moved beside the registers that drive its enable, so
# that the enable path is a short net timed by the clock gating check. The
# legaliser that follows finds the free sites. A gate whose enable comes
# through logic takes the logic cells that serve only it along, since the
# placer put them between the registers and the gate's first location.

namespace eval ::gates {
    variable depth 4
    # centroid: the middle of the enable registers; nearest: the enable
    # register nearest to the placer's location (set by the top)
    if {![info exists ::gates::target]} {
        variable target centroid
    }
}

# the instance that drives a net, or NULL at a port
proc ::gates::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ::gates::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers and logic cells in the enable's fan-in cone; buffers and
# inverters do not count towards the depth
proc ::gates::enable_cone {gate} {
    variable depth
    set registers [dict create]
    set cells [dict create]
    set frontier [list [[$gate findITerm GATE] getNet]]
    set level 0
    set steps 0
    while {[llength $frontier] > 0 && $level <= $depth && $steps < 64} {
        set next {}
        set logic 0
        foreach net $frontier {
            if {$net eq "NULL"} continue
            set inst [driver $net]
            if {$inst eq "NULL" || [dict exists $cells [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isSequential]} {
                dict set registers [$inst getName] $inst
                continue
            }
            dict set cells [$inst getName] $inst
            if {![regexp {__(buf|clkbuf|inv|clkinv)_} [$master getName]]} {
                set logic 1
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
        incr level $logic
        incr steps
    }
    return [list [dict values $registers] [dict values $cells]]
}

# a logic cell moves with the gate only if the gate or other cone cells are
# all that it drives
proc ::gates::serves_only {inst gate cells} {
    set names [lmap cell [concat $cells [list $gate]] {$cell getName}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            if {[[$load getInst] getName] ni $names} {
                return 0
            }
        }
    }
    return 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach gate [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} continue
    if {[$gate getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [::gates::enable_cone $gate] registers cells
    if {[llength $registers] == 0} {
        utl::warn FLW 960 "gates: no register drives the enable of [$gate getName]"
        continue
    }

    # target at the registers' centroid, or at the enable register nearest
    # to the placer's location. At the top the centroid took bank 0's table
    # gate 871 um away, to a point between its own bank's register and the
    # chip-wide reset and load registers, and stretched the reset's path
    # into its enable to -0.238 ns at global routing (run top-32).
    lassign [::gates::center $gate] gate_x gate_y
    set x 0
    set y 0
    set nearest ""
    foreach register $registers {
        lassign [::gates::center $register] register_x register_y
        incr x $register_x
        incr y $register_y
        set d [expr {abs($register_x - $gate_x) + abs($register_y - $gate_y)}]
        if {$nearest eq "" || $d < [lindex $nearest 0]} {
            set nearest [list $d $register_x $register_y [$register getName]]
        }
    }
    if {$::gates::target eq "nearest"} {
        lassign $nearest - x y
        set registers [list [[ord::get_db_block] findInst [lindex $nearest 3]]]
    } else {
        set x [expr {$x / [llength $registers]}]
        set y [expr {$y / [llength $registers]}]
    }

    lassign [::gates::center $gate] old_x old_y
    set carried {}
    foreach cell [concat [list $gate] $cells] {
        if {$cell ne $gate && ![::gates::serves_only $cell $gate $cells]} continue
        if {[$cell getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$cell getBBox]
        $cell setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
        $cell setPlacementStatus PLACED
        if {$cell ne $gate} {
            lappend carried [$cell getName]
        }
    }
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    utl::info FLW 961 [format "gates: %s moved %.0f um to its enable registers %s, with %d logic cells" \
        [$gate getName] $distance [lmap register $registers {$register getName}] [llength $carried]]
    incr moved
}
utl::info FLW 962 "gates: $moved clock gates placed beside their enable registers"
