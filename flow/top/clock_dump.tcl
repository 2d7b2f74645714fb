# clock nets of a database as driver-to-load segments, for clock_image.py
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IMAGE_DUMP) w]

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# trunk: the nets that the post-tree step builds, and the root
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [center [[$iterm getInst] getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        set driver [center [$bterm getBBox]]
    }
    if {$driver eq ""} continue
    set kind [expr {[regexp {^clk_(root|trunk|registers|west|east|u_lane|lane_delay|register_delay)} [$net getName]] ? "trunk" : "tree"}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
            set load [center [$iterm getBBox]]
        } else {
            set load [center [$inst getBBox]]
        }
        set sink [expr {[$master getType] ne "BLOCK" && [$master isSequential] && ![string match *dlclkp* [$master getName]]}]
        puts $out [concat $kind $sink $driver $load]
    }
}
close $out
