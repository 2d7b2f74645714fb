source $::env(COMMON_FLOW)/scan.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} { lappend ::failures $message }
}

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc level {layer} {
    return [[$::tech findLayer $layer] getRoutingLevel]
}

# square outline
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
require {[$die dx] == [$die dy]} "outline is [microns [$die dx]] x [microns [$die dy]] um"
require {abs([$core dx] - [$core dy]) <= $row_height} \
    "core is [microns [$core dx]] x [microns [$core dy]] um"

# starting utilization
require {$::env(CORE_UTILIZATION) == 50} "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not 50"
set start [odb::dbDatabase_create]
odb::read_db $start $::env(RESULTS_DIR)/2_1_floorplan.odb
set cell_area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $cell_area / [$core dx] / [$core dy]}]
require {abs($utilization - 50) <= 1} [format "starting utilization is %.1f%%" $utilization]

# pin sides
set groups {event {} middle {} skew {} clock {} crossbar {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    require {[$layer getRoutingLevel] <= [level met4]} "pin $name is on [$layer getName]"
    if {[regexp {^(ev_|clk$|rst_n$|lane_id|scan_|skew_)} $name]} {
        require {[$box xMax] == [$die xMax]} "pin $name is not on the east edge"
        set group [expr {[string match ev_* $name] ? "event" : [string match skew_* $name] ? "skew" : $name eq "clk" ? "clock" : "middle"}]
        dict lappend groups $group [$box yMin]
    } else {
        require {[$box yMin] == [$die yMin]} "pin $name is not on the south edge"
        dict lappend groups crossbar [$box xMin]
    }
}
set event [dict get $groups event]
set middle [dict get $groups middle]
set skew [dict get $groups skew]
set crossbar [dict get $groups crossbar]
require {[tcl::mathfunc::min {*}$event] > [tcl::mathfunc::max {*}$middle]} "event pins are not at the north end"
require {[tcl::mathfunc::min {*}$middle] > [tcl::mathfunc::max {*}$skew]} "skew pins are not below reset and scan"
require {[tcl::mathfunc::min {*}$skew] > [$die yMax] / 2} "east edge pins are not in the north half"
set clock [dict get $groups clock]
require {abs([lindex $clock 0] - [$die yMax] / 2) < 5 * $dbu} "clk is not at the middle of the east edge"
# crossbar ports: 300 um or more west of the south-east corner, clear of the bank's write port, and out of the west quarter
require {[tcl::mathfunc::max {*}$crossbar] <= [$die xMax] - 300 * $dbu} "crossbar pins are within 300 um of the south-east corner"
require {[tcl::mathfunc::min {*}$crossbar] > [$die xMax] / 4} "crossbar pins reach the west quarter"

# routing layers
require {$::env(MIN_ROUTING_LAYER) eq "met1"} "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
require {$::env(MAX_ROUTING_LAYER) eq "met4"} "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                require {[$layer getRoutingLevel] <= [level met4]} "[$net getName] has a strap on [$layer getName]"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                require {[[$shape getTechLayer] getName] eq "met4"} "supply pin [$bterm getName] is not on met4"
            }
        }
    }
}

# scan chains
require {$::env(SCAN_CHAINS) == 2} "SCAN_CHAINS is $::env(SCAN_CHAINS), not 2"
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {__(s|se|e)?df} [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
        require {[[$inst getMaster] findMTerm SCD] ne "NULL"} "[$inst getName] is no scan flop"
    }
}
set lengths {}
set chain 0
foreach members [scan_chains 2] {
    require {"broken" ni $members} "chain $chain breaks after [llength $members] flops"
    foreach name $members {
        if {$name eq "broken"} continue
        require {[dict exists $flops $name] && [dict get $flops $name] == 0} "$name is in a chain twice or is no flop"
        dict set flops $name 1
    }
    lappend lengths [llength $members]
    incr chain
}
set missing [llength [dict filter $flops value 0]]
require {$missing == 0} "$missing flops are in no chain"
require {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains are unbalanced: $lengths"

utl::info FLW 920 [format "outline %s um, starting utilization %.1f%%, %d signal pins, chains %s" \
    [microns [$die dx]] $utilization [expr {[llength $event] + [llength $middle] + [llength $skew] + [llength $clock] + [llength $crossbar]}] $lengths]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    utl::error FLW 921 "floorplan and scan plan check failed"
}
