source [file join [file dirname [info script]] plan.tcl]
source $::env(COMMON_FLOW)/scan.tcl

# Ten chains of equal length. Each lane chain goes on from its lane's
# scan_out pin through a run of the top's own flops that lie along the way
# from that pin to the chain's scan_out port, so that the chain ends beside
# its port; the remaining flops form chains 8 and 9. The lanes' scan_in pins
# stay on the top's ports, as in the RTL. No chain ends on the first stage
# of the reset synchronizer.
#
# When the run simply took the flops nearest to the lane's pin, a chain of a
# lane ended in the cross and its last net crossed the die to the south
# edge: in run top-17 detailed routing took scan_out[3]'s net round a bank
# through 13 buffers, 4.47 ns against the scan ports' 6.0 ns budget.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_RESULTS)/3_place.odb
set lane_flops 0
foreach inst [[[$lane_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr lane_flops }
}
odb::dbDatabase_destroy $lane_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pool [scan_flops]
set length [expr {(4 * $lane_flops + [llength $pool] + 9) / 10}]
set prefix [expr {max(0, $length - $lane_flops / 2)}]
set macros [plan::find_macros]
# the width of the slices along the way, across which the path turns
set slice [expr {25 * $dbu}]
for {set chain 0} {$chain < 8} {incr chain} {
    set lane [dict get $macros u_lane[expr {$chain / 2}]]
    set lane_pin [$lane findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set px [[$lane_pin getBBox] xCenter]
    set py [[$lane_pin getBBox] yCenter]
    set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set qx [$port_box xCenter]
    set qy [$port_box yCenter]

    # the flops nearest to the straight way, by the sum of their distances
    # from the pin and from the port
    set by_cost {}
    foreach flop $pool {
        lassign [$flop getLocation] fx fy
        set cost [expr {hypot($fx - $px, $fy - $py) + hypot($fx - $qx, $fy - $qy)}]
        lappend by_cost [list $cost $flop]
    }
    set by_cost [lsort -real -index 0 $by_cost]
    set chosen {}
    foreach entry [lrange $by_cost 0 [expr {$prefix - 1}]] { lappend chosen [lindex $entry 1] }
    set pool {}
    foreach entry [lrange $by_cost $prefix end] { lappend pool [lindex $entry 1] }

    # Along the way from pin to port in slices, each slice crossed in the
    # direction opposite to the one before.
    set span [expr {hypot($qx - $px, $qy - $py)}]
    if {$span > 0} {
        set ux [expr {($qx - $px) / $span}]
        set uy [expr {($qy - $py) / $span}]
    } else {
        set ux 1.0
        set uy 0.0
    }
    set order {}
    foreach flop $chosen {
        lassign [$flop getLocation] fx fy
        set along [expr {($fx - $px) * $ux + ($fy - $py) * $uy}]
        set across [expr {($fy - $py) * $ux - ($fx - $px) * $uy}]
        set step [expr {int(floor($along / $slice))}]
        lappend order [list $step [expr {$step % 2 ? -$across : $across}] $flop]
    }
    set path {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $order]] {
        lappend path [lindex $entry 2]
    }
    if {[llength $path] > 1 && [string match *u_reset_sync*stage1* [[lindex $path end] getName]]} {
        set path [lreplace $path end-1 end [lindex $path end] [lindex $path end-1]]
    }

    $lane_pin disconnect
    set net [odb::dbNet_create $block "[$lane getName]_scan_out_[expr {$chain % 2}]"]
    $lane_pin connect $net
    foreach flop $path {
        [$flop findITerm SCD] connect $net
        set net [output_net $flop Q]
    }
    connect_chain_tail "scan_out\[$chain\]" $net
    utl::info FLW 903 "scan chain $chain: [llength $chosen] top flops after [$lane getName]"
}

# Chains 8 and 9: the rest, cut into a western and an eastern half, each
# for the chain whose ports lie further that way. Seen from the middle of
# its two ports on the south edge, a chain runs out and back through
# sectors of equal angle, so that it starts and ends beside its ports. A
# serpentine of rows over the whole die, cut in two, ended chain 8 at the
# east edge and chain 9 at the north edge, 2,500 and 1,850 um from their
# ports (placement of the first run of this stitching).
set core [$block getCoreArea]
proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
set middles {}
foreach chain {8 9} {
    lassign [port_centre "scan_in\[$chain\]"] ix iy
    lassign [port_centre "scan_out\[$chain\]"] ox oy
    dict set middles $chain [list [expr {($ix + $ox) / 2.0}] [expr {($iy + $oy) / 2.0}]]
}
set by_x {}
foreach flop $pool {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set half [expr {([llength $by_x] + 1) / 2}]
set halves [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]]
if {[lindex [dict get $middles 8] 0] > [lindex [dict get $middles 9] 0]} {
    set halves [lreverse $halves]
}
foreach chain {8 9} run $halves {
    lassign [dict get $middles $chain] mx my
    set polar {}
    set radii {}
    foreach entry $run {
        set flop [lindex $entry 1]
        lassign [$flop getLocation] fx fy
        set radius [expr {hypot($fx - $mx, $fy - $my)}]
        lappend polar [list [expr {atan2($fy - $my, $fx - $mx)}] $radius $flop]
        lappend radii $radius
    }
    set angles [lmap entry $polar {lindex $entry 0}]
    set low [tcl::mathfunc::min {*}$angles]
    set range [expr {max(1e-6, [tcl::mathfunc::max {*}$angles] - $low)}]
    # sectors about as wide at the middle radius as the rows of a
    # serpentine that gives each flop three times its share of width
    set band [expr {sqrt(3.0 * [$core dx] * [$core dy] / 2.0 / max(1, [llength $run]))}]
    set middle_radius [lindex [lsort -real $radii] [expr {[llength $radii] / 2}]]
    set sectors [expr {max(2, 2 * int(round($range * $middle_radius / $band / 2.0)))}]
    set order {}
    foreach entry $polar {
        lassign $entry angle radius flop
        set sector [expr {min($sectors - 1, int(($angle - $low) / $range * $sectors))}]
        lappend order [list $sector [expr {$sector % 2 ? -$radius : $radius}] $flop]
    }
    set order [lsort -integer -index 0 [lsort -real -index 1 $order]]
    set path [lmap entry $order {lindex $entry 2}]
    if {[string match *u_reset_sync*stage1* [[lindex $path end] getName]]} {
        set path [lreplace $path end-1 end [lindex $path end] [lindex $path end-1]]
    }
    set net [chain_head_net "scan_in\[$chain\]"]
    foreach flop $path {
        [$flop findITerm SCD] connect $net
        set net [output_net $flop Q]
    }
    connect_chain_tail "scan_out\[$chain\]" $net
    utl::info FLW 902 "scan chain $chain: [llength $path] flops in $sectors sectors"
}

# The scan ports' buffers go beside their pins on the south edge: the ones
# that stitching added, and those that the flow put on the ports, which
# global placement had left beside the lanes' scan pins. scan_out[0]'s
# buffer stood at the north edge, 1,800 um from its pin, so that the chain's
# last net ran up to it and back (placement of the first run of this
# stitching).
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*} [$bterm getName]] && ![string match {scan_out\[*} [$bterm getName]]} continue
    set net [$bterm getNet]
    set buffer NULL
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [llength [$net getITerms]] == 1} { set buffer $inst }
    }
    if {$buffer eq "NULL"} {
        utl::warn FLW 904 "[$bterm getName] has no buffer of its own"
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
}

# The read data registers were fixed for global placement only. Repair may have
# resized them, so legalisation must be free to move them a few sites.
dict for {key inst} $macros {
    if {[string match u_lane* $key]} continue
    foreach load [plan::read_data_loads $inst] {
        $load setPlacementStatus PLACED
    }
}

# SRAM input drivers
source [file join [file dirname [info script]] sram_drivers.tcl]
