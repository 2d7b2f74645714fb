# Every signal pin is on the east edge, which faces the centre column in the
# R0 placement. The crossbar ports sit at the south end, nearer the banks,
# the event ports at the north end, and clock, reset and scan in between.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

set crossbar {upd0_* upd1_* rd_* rsp_* skew_wb_* skew_ld_* tpl_* ctl_* sts_*}
set middle {clk rst_n lane_id* scan_en scan_in* scan_out*}
set event {ev_*}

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

# two met3 tracks a pin
set track 0.68
set pitch [expr {2 * $track}]
proc place_group {names first pitch east} {
    set y $first
    foreach name $names {
        place_pin -pin_name $name -layer met3 -location [list $east $y] \
            -pin_size {0.8 0.3} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

set south [ports_matching $crossbar]
set centre [ports_matching $middle]
set north [ports_matching $event]
set first [expr {ceil(10.0 / $track) * $track + $track / 2}]
place_group $south $first $pitch $east
set first [expr {round(($height / 2 - [llength $centre] * $pitch / 2) / $track) * $track + $track / 2}]
place_group $centre $first $pitch $east
set first [expr {round(($height - 10.0 - [llength $north] * $pitch) / $track) * $track + $track / 2}]
place_group $north $first $pitch $east

set placed [llength [concat $south $centre $north]]
set signals [llength [ports_matching *]]
if {$placed != $signals} {
    utl::error FLW 904 "pin plan places $placed of $signals signal ports"
}
