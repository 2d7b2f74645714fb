# The crossbar ports sit on the south edge, starting 310 um west of its east
# end. In every one of the four placements that edge faces the open band
# between a pair of lanes, and the ports then leave the lane away from the
# corner where it meets an upper or lower bank's write port: with the ports
# at the corner, the top's global routing overflowed there (run top-5, and
# 4,647 against 2,839 in a trial on an edited abstract). The event ports sit
# at the north end of the east edge, with reset and scan just below them. The
# skew ports follow further down the east edge, so that a northern lane faces
# the skew map's column with them; from the crossbar corner their nets had to
# pass the 30 um gap beside the upper bank.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

set crossbar {upd0_* upd1_* rd_* rsp_* tpl_* ctl_* sts_*}
set middle {rst_n lane_id* scan_en scan_in* scan_out*}
set event {ev_*}
set skew {skew_ld_* skew_wb_*}

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
                lappend group [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# crossbar: met2 pins three tracks apart, westward from 310 um inside the south-east corner
set track 0.46
set pitch [expr {3 * $track}]
set crossbar_offset 310.0
set x [expr {floor(($east - $crossbar_offset) / $track) * $track - $track / 2}]
foreach name [ports_matching $crossbar] {
    place_pin -pin_name $name -layer met2 -location [list $x 0.0] \
        -pin_size {0.28 0.8} -force_to_die_boundary
    set x [expr {$x - $pitch}]
}

# events, reset and scan, then skew: met3 pins two tracks apart, southward from the north-east corner
set track 0.68
set pitch [expr {2 * $track}]
set y [expr {floor(($height - 10.0) / $track) * $track - $track / 2}]
foreach name [ports_matching [concat $event $middle]] {
    place_pin -pin_name $name -layer met3 -location [list $east $y] \
        -pin_size {0.8 0.3} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
set y [expr {$y - 4 * $pitch}]
foreach name [ports_matching $skew] {
    place_pin -pin_name $name -layer met3 -location [list $east $y] \
        -pin_size {0.8 0.3} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# The clock enters at the middle of the east edge. From the north end it ran
# some 600 um unbuffered to the tree roots, the tree builder balanced the
# clock gate's branch with one delay buffer too few, and the gated registers
# arrived 0.2 ns after the others (lane-3 and lane-4).
set y [expr {floor($height / 2 / $track) * $track - $track / 2}]
place_pin -pin_name clk -layer met3 -location [list $east $y] -pin_size {0.8 0.3} -force_to_die_boundary

set placed [llength [ports_matching [concat $crossbar $event $middle $skew clk]]]
set signals [llength [ports_matching *]]
if {$placed != $signals} {
    utl::error FLW 904 "pin plan places $placed of $signals signal ports"
}
