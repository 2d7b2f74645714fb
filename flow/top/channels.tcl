# Nets against tracks across the channels and arms of the floorplan, from
# the global routing guides of a routed database. Writes an RST table to
# CHANNELS_RST.
source [file join [file dirname [info script]] plan.tcl]
read_db $::env(CHANNELS_ODB)

set block [ord::get_db_block]
set macros [plan::find_macros]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc box_of {key} {
    set box [[dict get $::macros $key] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach key [dict keys $macros] {
    set edges($key) [box_of $key]
}
lassign $edges(u_lane0) lane0_x0 lane0_y0 lane0_x1 lane0_y1
lassign $edges(u_lane1) lane1_x0 lane1_y0 lane1_x1 lane1_y1
lassign $edges(u_lane2) lane2_x0 lane2_y0 lane2_x1 lane2_y1
lassign $edges(u_lane3) lane3_x0 lane3_y0 lane3_x1 lane3_y1
lassign $edges(u_bank0) bank0_x0 bank0_y0 bank0_x1 bank0_y1
lassign $edges(u_bank1) bank1_x0 bank1_y0 bank1_x1 bank1_y1
lassign $edges(u_bank2) bank2_x0 bank2_y0 bank2_x1 bank2_y1
lassign $edges(u_bank3) bank3_x0 bank3_y0 bank3_x1 bank3_y1
lassign $edges(u_skew_map) skew_x0 skew_y0 skew_x1 skew_y1
set bank0_xc [expr {($bank0_x0 + $bank0_x1) / 2}]
set bank1_xc [expr {($bank1_x0 + $bank1_x1) / 2}]
set bank0_yc [expr {($bank0_y0 + $bank0_y1) / 2}]
set bank2_yc [expr {($bank2_y0 + $bank2_y1) / 2}]
plan::read_die
lassign [lmap value [plan::pll_blocked] {expr {round($value * $dbu)}}] halo_x0 halo_y0 halo_x1 halo_y1
set west_of_halo [expr {($halo_x0 + $bank2_x1) / 2}]
set east_of_halo [expr {($halo_x1 + $bank3_x0) / 2}]

# cuts: name, line (y for a horizontal cut, x for a vertical one), span
set cuts [list \
    [list "west gap at u_lane0's corner" y $lane0_y0 $lane0_x1 $bank0_x0] \
    [list "east gap at u_lane1's corner" y $lane1_y0 $bank1_x1 $lane1_x0] \
    [list "west gap at u_lane3's corner" y $lane3_y1 $lane3_x1 $bank2_x0] \
    [list "east gap at u_lane2's corner" y $lane2_y1 $bank3_x1 $lane2_x0] \
    [list "vertical arm beside the upper banks" y $bank0_yc $bank0_x1 $bank1_x0] \
    [list "vertical arm beside the lower banks" y $bank2_yc $bank2_x1 $bank3_x0] \
    [list "west band into the horizontal arm" x $lane0_x1 $lane3_y1 $lane0_y0] \
    [list "east band into the horizontal arm" x $lane1_x0 $lane2_y1 $lane1_y0] \
    [list "horizontal arm below u_bank0" x $bank0_xc $bank2_y1 $bank0_y0] \
    [list "horizontal arm below u_bank1" x $bank1_xc $bank3_y1 $bank1_y0] \
    [list "upper write strip above u_bank0" x $bank0_xc $bank0_y1 $skew_y0] \
    [list "upper write strip above u_bank1" x $bank1_xc $bank1_y1 $skew_y0] \
    [list "lower strip above the halo, west" x $west_of_halo $halo_y1 $bank2_y0] \
    [list "lower strip above the halo, east" x $east_of_halo $halo_y1 $bank3_y0] \
    [list "over u_bank0" x $bank0_xc $bank0_y0 $bank0_y1] \
]

# vertical layers cross a horizontal cut, horizontal layers a vertical one
set layers [lmap name {met1 met2 met3 met4 met5} {$tech findLayer $name}]

foreach cut $cuts {
    lassign $cut name axis line from to
    foreach layer $layers {
        set nets([list $name [$layer getName]]) {}
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer_name [[$guide getLayer] getName]
        foreach cut $cuts {
            lassign $cut name axis line from to
            if {$axis eq "y"} {
                set crosses [expr {[$box yMin] < $line && [$box yMax] > $line && [$box xMax] > $from && [$box xMin] < $to}]
            } else {
                set crosses [expr {[$box xMin] < $line && [$box xMax] > $line && [$box yMax] > $from && [$box yMin] < $to}]
            }
            if {$crosses} {
                lappend nets([list $name $layer_name]) [$net getId]
            }
        }
    }
}

set rows {}
foreach cut $cuts {
    lassign $cut name axis line from to
    set width [expr {double($to - $from) / $dbu}]
    set cells {}
    set total_nets 0
    set total_tracks 0
    foreach layer $layers {
        set direction [$layer getDirection]
        if {($axis eq "y" && $direction ne "VERTICAL") || ($axis eq "x" && $direction ne "HORIZONTAL")} continue
        set pitch [expr {double([$layer getPitch]) / $dbu}]
        set tracks [expr {int($width / $pitch)}]
        set count [llength [lsort -unique $nets([list $name [$layer getName]])]]
        lappend cells "[$layer getName] $count/$tracks"
        incr total_nets $count
        incr total_tracks $tracks
    }
    lappend rows [list $name [format %.0f $width] [join $cells ", "] "$total_nets/$total_tracks"]
}

set out [open $::env(CHANNELS_RST) w]
set widths {40 9 48 12}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $out $rule
puts $out [format "%-40s  %-9s  %-48s  %-12s" "cut" "span (um)" "nets/tracks by layer" "nets/tracks"]
puts $out $rule
foreach row $rows {
    puts $out [format "%-40s  %-9s  %-48s  %-12s" {*}$row]
}
puts $out $rule
close $out
puts "channels: [llength $rows] cuts written to $::env(CHANNELS_RST)"
