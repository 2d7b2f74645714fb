# The crossbar ports sit on the south edge at its east end. In every one of
# the four placements that corner faces the open band between a pair of lanes
# next to the bank cluster, and never the plain channel along a bank. The
# event ports sit at the north end of the east edge, with clock, reset and
# scan just below them. The skew ports follow further down the east edge, so
# that a northern lane faces the skew map's column with them; from the
# crossbar corner their nets had to pass the 30 um gap beside the upper bank.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

set crossbar {upd0_* upd1_* rd_* rsp_* tpl_* ctl_* sts_*}
set middle {clk rst_n lane_id* scan_en scan_in* scan_out*}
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

# crossbar: met2 pins three tracks apart, westward from the south-east corner
set track 0.46
set pitch [expr {3 * $track}]
set x [expr {floor(($east - 10.0) / $track) * $track - $track / 2}]
foreach name [ports_matching $crossbar] {
    place_pin -pin_name $name -layer met2 -location [list $x 0.0] \
        -pin_size {0.28 0.8} -force_to_die_boundary
    set x [expr {$x - $pitch}]
}

# events, clock, reset and scan, then skew: met3 pins two tracks apart, southward from the north-east corner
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

set placed [llength [ports_matching [concat $crossbar $event $middle $skew]]]
set signals [llength [ports_matching *]]
if {$placed != $signals} {
    utl::error FLW 904 "pin plan places $placed of $signals signal ports"
}
