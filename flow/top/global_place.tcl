source [file join [file dirname [info script]] plan.tcl]
source $::env(COMMON_FLOW)/scan.tcl

# Ten chains of equal length. Each lane chain goes on from its lane's
# scan_out pin through a run of the top's own flops nearest to that pin, and
# the remaining flops form chains 8 and 9. The lanes' scan_in pins stay on
# the top's ports, as in the RTL. No chain ends on the first stage of the
# reset synchronizer.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_RESULTS)/3_place.odb
set lane_flops 0
foreach inst [[[$lane_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr lane_flops }
}
odb::dbDatabase_destroy $lane_db

set block [ord::get_db_block]
set pool [scan_flops]
set length [expr {(4 * $lane_flops + [llength $pool] + 9) / 10}]
set prefix [expr {max(0, $length - $lane_flops / 2)}]
set macros [plan::find_macros]
for {set chain 0} {$chain < 8} {incr chain} {
    set lane [dict get $macros u_lane[expr {$chain / 2}]]
    set lane_pin [$lane findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set x [[$lane_pin getBBox] xCenter]
    set y [[$lane_pin getBBox] yCenter]
    set by_distance {}
    foreach flop $pool {
        lassign [$flop getLocation] fx fy
        lappend by_distance [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }
    set by_distance [lsort -integer -index 0 $by_distance]
    set chosen [lrange $by_distance 0 [expr {$prefix - 1}]]
    set pool {}
    foreach entry [lrange $by_distance $prefix end] { lappend pool [lindex $entry 1] }

    # a nearest-neighbour path out from the lane's pin
    set left {}
    foreach entry $chosen { lappend left [lindex $entry 1] }
    set path {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $left {
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend path $flop
        lassign [$flop getLocation] x y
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
