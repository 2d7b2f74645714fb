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

# chains 8 and 9: a serpentine through the rest, cut in two
set core [$block getCoreArea]
set band [expr {int(sqrt(3.0 * [$core dx] * [$core dy] / max(1, [llength $pool])))}]
set order {}
foreach flop $pool {
    lassign [$flop getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    lappend order [list $row [expr {$row % 2 ? -$x : $x}] $flop]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
set half [expr {([llength $order] + 1) / 2}]
foreach chain {8 9} run [list [lrange $order 0 $half-1] [lrange $order $half end]] {
    if {[string match *u_reset_sync*stage1* [[lindex $run end 2] getName]]} {
        set run [lreplace $run end-1 end [lindex $run end] [lindex $run end-1]]
    }
    set net [chain_head_net "scan_in\[$chain\]"]
    foreach entry $run {
        set flop [lindex $entry 2]
        [$flop findITerm SCD] connect $net
        set net [output_net $flop Q]
    }
    connect_chain_tail "scan_out\[$chain\]" $net
    utl::info FLW 902 "scan chain $chain: [llength $run] flops"
}

# scan port buffers beside their pins on the south edge
foreach bterm [$block getBTerms] {
    set buffer [$block findInst "[string map {[ _ ] {}} [$bterm getName]]_buffer"]
    if {$buffer eq "NULL"} continue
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
