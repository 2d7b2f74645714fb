source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

set failures {}

# Every object query in the constraints must find something. The queries are
# wrapped for this session only, because OpenSTA merely warns.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# endpoints and clocks
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -multiple_clock -loops -generated_clocks]} {
    lappend failures "check_setup reports unconstrained or unclocked timing"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set shape [$other getBBox]
        if {[$box xMin] < [$shape xMax] && [$shape xMin] < [$box xMax] &&
            [$box yMin] < [$shape yMax] && [$shape yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# supplies
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
}
if {$open} { lappend failures "$open supply pins are unconnected" }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        lappend failures "check_power_grid [$net getName]: $message"
    }
}

utl::info FLW 910 "[file tail $::env(CHECK_SDC)] on $::env(CHECK_STAGE): [llength $macros] macros, [llength $failures] failures"
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    utl::error FLW 911 "placed design check failed"
}
