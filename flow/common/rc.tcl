# Wire resistance comes straight from the PDK's extraction rules for each
# corner, as sign-off extracts with them (max for slow, min for fast). The
# capacitance keeps the platform's correlated value, scaled by the rules'
# ratio of that corner to nominal.

set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rule_sets {slow max fast min typical nom default nom}
set layers {li1 met1 met2 met3 met4 met5}

# resistance (kohm/um) and capacitance (pF/um) of a minimum-width wire over substrate
proc read_rules {file} {
    set layer ""
    set wanted ""
    set values {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^Metal (\d+) (RESOVER|OVER) 0$} $line -> layer wanted]} continue
        if {$wanted eq "" || ![regexp {^[\d.]+ [\d.e-]+ [\d.e-]+ [\d.e-]+$} $line]} continue
        lassign $line distance coupling fringe resistance
        if {$wanted eq "RESOVER"} {
            dict set values $layer resistance $resistance
        } elseif {$distance > 0.2} {
            dict set values $layer capacitance [expr {2 * $coupling + $fringe}]
        } else {
            continue
        }
        set wanted ""
    }
    close $stream
    return $values
}

set platform_rc {}
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
    if {[regexp {set_layer_rc -layer (\S+) -capacitance (\S+)} $line -> name capacitance]} {
        dict set platform_rc $name $capacitance
    }
}
close $stream

set nominal [read_rules $rules_folder/rules.openrcx.sky130A.nom.calibre]
foreach corner [sta::scenes] {
    set rules [read_rules $rules_folder/rules.openrcx.sky130A.[dict get $rule_sets $corner].calibre]
    foreach name $layers {
        set index [expr {[lsearch $layers $name] + 1}]
        set scale [expr {[dict get $rules $index capacitance] / [dict get $nominal $index capacitance]}]
        set_layer_rc -corner $corner -layer $name \
            -resistance [dict get $rules $index resistance] \
            -capacitance [expr {[dict get $platform_rc $name] * $scale}]
    }

    # per cut, from the PDK's nominal technology LEF
    set_layer_rc -corner $corner -via mcon -resistance 9.3e-3
    set_layer_rc -corner $corner -via via -resistance 4.5e-3
    set_layer_rc -corner $corner -via via2 -resistance 3.41e-3
    set_layer_rc -corner $corner -via via3 -resistance 3.41e-3
    set_layer_rc -corner $corner -via via4 -resistance 0.38e-3

    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
}
