# ECO on the routed database, sourced after detailed routing
# (POST_DETAIL_ROUTE_TCL). It times the layout with parasitics extracted at
# each corner by the rules that sign-off uses, repairs what misses setup,
# hold, slew or capacitance, and reroutes only the nets whose pins moved,
# changed or were added.
# Each round is reported to the log; the last round's figures stand.
#
# ECO_ROUNDS          rounds at most (default 3)
# ECO_SETUP_MARGIN    setup margin in ns (default 0.02)
# ECO_HOLD_MARGIN     hold margin in ns (default 0.03)
# ECO_SPEF_STEM       the round's extraction goes to STEM_CORNER.spef
# ECO_SETUP_TRIGGER   a round runs while setup slack is below this (default 0)
# ECO_HOLD_TRIGGER    a round runs while hold slack is below this (default 0)
# ECO_SLEW_MARGIN     share under the SDC's slew limit that repair aims at
#                     (default 0.03; the top sets 0.01)
# ECO_PORT_SKEW       a port register's clock may stand this far from the
#                     port registers' mean arrival in ns (default 0, not checked)
# ECO_REHANG_UM       a register further than this from its branch net's
#                     driver moves to the nearest leaf (default 150; 0 moves none)
# ECO_HOLD_CELL       delay cell put in front of the loads that hold repair
#                     leaves under the margin (default none, not used)
#
# Hooks are sourced inside a procedure: state shared with the procedures
# below lives in the eco namespace.

source $::env(COMMON_FLOW)/rehang.tcl

namespace eval ::eco {
    variable rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
    variable setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.02}]
    variable hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
    variable stem [expr {[info exists ::env(ECO_SPEF_STEM)] ? $::env(ECO_SPEF_STEM) : "$::env(RESULTS_DIR)/5_2_eco"}]
    variable setup_trigger [expr {[info exists ::env(ECO_SETUP_TRIGGER)] ? $::env(ECO_SETUP_TRIGGER) : 0.0}]
    variable hold_trigger [expr {[info exists ::env(ECO_HOLD_TRIGGER)] ? $::env(ECO_HOLD_TRIGGER) : 0.0}]
    variable slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0.03}]
    variable port_skew [expr {[info exists ::env(ECO_PORT_SKEW)] ? $::env(ECO_PORT_SKEW) : 0.0}]
    variable rehang_um [expr {[info exists ::env(ECO_REHANG_UM)] ? $::env(ECO_REHANG_UM) : 150}]
    variable hold_cell [expr {[info exists ::env(ECO_HOLD_CELL)] ? $::env(ECO_HOLD_CELL) : ""}]
    variable clock_pin_slew [expr {[info exists ::env(ECO_CLOCK_PIN_SLEW)] ? $::env(ECO_CLOCK_PIN_SLEW) : 0}]
}

# The detailed routing stage does not apply the platform's list of cells
# not to use, and in run top-14 setup repair here put seven probe cells
# (probec_p_8, whose supply pin is on met5) into rows that the grid reaches
# only on met1, which stopped the final report (PSM-0069).
set_dont_use $::env(DONT_USE_CELLS)

# Slew is repaired to a limit a little under the SDC's: the ECO's
# extraction and sign-off's differ by a few picoseconds on some nets, and
# in run top-15 two tree buffers that passed here missed by 1 and 3 ps at
# sign-off. The limit is read from the stage's SDC; without it the ECO
# stops, since repairing to no limit would pass every net.
proc ::eco::tighten_slew {} {
    variable slew_margin
    set sdc $::env(RESULTS_DIR)/5_1_grt.sdc
    set limit ""
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        regexp {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> limit
    }
    close $file
    if {$limit eq ""} {
        utl::error FLW 943 "eco: $sdc sets no slew limit on the design"
    }
    set target [expr {$limit * (1.0 - $slew_margin)}]
    set_max_transition $target [current_design]
    utl::info FLW 944 [format "eco: slew repaired to %.4f ns, the SDC's %.4f ns less %.0f%%" $target $limit [expr {100 * $slew_margin}]]
}

# Extract each corner with its own rules, in a session of its own (see
# extract.tcl), and hand the result to timing.
proc ::eco::extract {} {
    variable stem
    write_db $stem.odb
    exec env EXTRACT_ODB=$stem.odb EXTRACT_STEM=$stem $::env(OPENROAD_EXE) -no_init -no_splash -exit \
        $::env(COMMON_FLOW)/extract.tcl >@ stdout 2>@ stderr
    file delete $stem.odb
    foreach corner {slow fast} {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# worst setup and hold slack over both corners, in ns, and the pins over
# the slew and capacitance limits
proc ::eco::worst {} {
    return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
        [expr {[sta::max_slew_violation_count] + [llength [clock_pin_violators]]}] \
        [sta::max_capacitance_violation_count]]
}

# master, location and nets of every instance
proc ::eco::snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# the signal nets of every instance that was added, removed, resized or moved
proc ::eco::touched_nets {before} {
    set block [ord::get_db_block]
    set after [snapshot]
    set names {}
    dict for {name entry} $after {
        if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2]
            || [lindex [dict get $before $name] 3] ne [lindex $entry 3]} {
            lappend names {*}[lindex $entry 3]
            if {[dict exists $before $name]} {
                lappend names {*}[lindex [dict get $before $name] 3]
            }
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            lappend names {*}[lindex $entry 3]
        }
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Delay cells that hold repair put on a path that now misses setup, where
# the hold slack at the path's endpoint leaves room to take them out. The
# path is followed back from the endpoint through buffers and delay cells,
# and each delay cell's fast-corner delay is read from its pins' earliest
# arrivals. Each chosen cell becomes a plain buffer of the same pins, since
# removing it under incremental routing stopped the router (GRT-0703); the
# delay cell's whole fast delay is counted as lost to hold, which is more
# than the change takes.
# Timing repair after this puts back what hold needs.
proc ::eco::trim_hold_cells {} {
    variable hold_margin
    set block [ord::get_db_block]
    set names {}
    # the endpoints are read from the end report, since reading them from
    # path ends crashed the timer on this design (an assertion in
    # Properties::getProperty)
    sta::redirect_string_begin
    report_checks -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -format end
    set report [sta::redirect_string_end]
    set endpoints {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> endpoint]} {
            lappend endpoints $endpoint
        }
    }
    foreach endpoint $endpoints {
        # an output port ends a path too; it is no pin, and its path is
        # left to timing repair (run top-17 stopped here on scan_out[3])
        set pin [get_pins -quiet $endpoint]
        set iterm [$block findITerm $endpoint]
        if {$pin eq "" || $iterm eq "NULL"} continue
        # get_property gives the SDC's time unit, ns
        set room [expr {[get_property $pin slack_min] - $hold_margin}]
        set cells {}
        for {set step 0} {$step < 32} {incr step} {
            set net [$iterm getNet]
            if {$net eq "NULL"} break
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            if {[llength $inputs] != 1} break
            set master [[$inst getMaster] getName]
            if {[string match *dlygate* $master]} {
                set out [get_pins [$inst getName]/[[$driver getMTerm] getName]]
                set in [get_pins [$inst getName]/[[[lindex $inputs 0] getMTerm] getName]]
                set fast [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
                lappend cells [list $fast [$inst getName]]
            } elseif {![string match *buf* $master]} {
                break
            }
            set iterm [lindex $inputs 0]
        }
        foreach entry [lsort -real -decreasing -index 0 $cells] {
            lassign $entry fast name
            if {$fast < $room && $name ni $names} {
                lappend names $name
                set room [expr {$room - $fast}]
            }
        }
    }
    utl::info FLW 934 "eco: [llength $names] delay cells on paths that miss setup become buffers: $names"
    foreach name $names {
        replace_cell $name sky130_fd_sc_hd__buf_2
    }
}

# Hold repair leaves some endpoints short and makes no move on them
# (RSZ-0064), such as a path from an input port whose delay counts from the
# registers' mean clock arrival: in the lane's first run with clock gates,
# the event registers stood 0.2 ns after the mean at ff and kept -0.06 ns.
# Each net that feeds such endpoints gets one delay cell in front of them,
# where setup has room for the cell's delay at ss. A round that still finds
# them short adds another.
proc ::eco::hold_delay_cells {} {
    variable hold_margin
    variable setup_margin
    variable hold_cell
    if {$hold_cell eq ""} {
        return 0
    }
    sta::redirect_string_begin
    report_checks -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1 -format end
    set report [sta::redirect_string_end]
    set loads [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> endpoint slack]} continue
        set iterm [find_iterm $endpoint]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
        if {$pin eq ""} continue
        # the cell costs about 0.4 ns at ss
        if {[get_property $pin slack_max] < $setup_margin + 0.5} continue
        dict lappend loads [[$iterm getNet] getName] $pin
    }
    set added 0
    dict for {net pins} $loads {
        lassign [fresh_names eco_hold] buffer_name net_name
        insert_buffer -load_pins $pins -buffer_cell $hold_cell -buffer_name $buffer_name -net_name $net_name
        incr added
    }
    utl::info FLW 954 "eco: $added $hold_cell cells in front of hold endpoints that repair left under [format %.3f $hold_margin] ns"
    return $added
}

# Pins over the slew or capacitance limit at any corner, read from the
# violator report, as a list of pin or port names.
proc ::eco::electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique [concat $pins [clock_pin_violators]]]
}

# Register clock pins over clock_pin_slew (ns, at the worst corner; 0
# leaves them to the SDC's limit). Sign-off holds them to 150 ps at tt,
# far under the top's SDC limit of 0.75 ns, and in run top-34 45 clock
# pins on four leaves and one branch net missed it after the ECO (up to
# 168 ps on the leaves, 338 ps on the branch net). A limit on the whole
# clock network would also take in the trunks, whose long nets the ECO
# must not split, so only the registers' pins are held to it.
proc ::eco::clock_pin_violators {} {
    variable clock_pin_slew
    if {$clock_pin_slew <= 0} {
        return {}
    }
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match sky130_fd_sc_hd__* [get_name [[$pin instance] cell]]]} continue
        if {[get_property $pin slew_max] > $clock_pin_slew} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# A net that bears an instance's name gets another. Sign-off's extraction
# writes a net's inner nodes as NET:INDEX, and where an instance bears the
# net's name the reader takes them for that instance's pins: in run top-34
# the 13 clock trunk nets, named after their buffers, were left without
# parasitics. The tree stage no longer makes such names; a routed database
# that holds them is mended here, since a name changes no wire.
proc ::eco::distinct_net_names {} {
    set block [ord::get_db_block]
    set renamed {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        while {[$block findNet $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        lappend renamed $name
    }
    if {$renamed ne {}} {
        utl::warn FLW 957 "eco: [llength $renamed] nets bore an instance's name and were renamed: $renamed"
    }
}

# the instance that drives the net of a violating pin or port, or NULL
# where a port or a hard macro drives it
proc ::eco::find_iterm {name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" && [string first / $name] > 0} {
        # timing reports print instance names without the database's
        # escapes before brackets
        set cut [string last / $name]
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$cut - 1}]]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        }
    }
    return $iterm
}

proc ::eco::driver_of {name} {
    set block [ord::get_db_block]
    set iterm [find_iterm $name]
    if {$iterm ne "NULL"} {
        set net [$iterm getNet]
    } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            return NULL
        }
        set net [$bterm getNet]
    }
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            if {[[$inst getMaster] getType] eq "CORE"} {
                return $inst
            }
        }
    }
    return NULL
}

# Upsize the drivers of nets over the slew or capacitance limit, one
# drive strength a pass, with every net keeping its extracted wiring.
# repair_design buffers such nets on wire-load estimates in a routed
# database (EST-0027): in run top-13 it put a clkbuf_1 on a 185 fF net.
# Sizing keeps each net and its extracted load, so the figures stay
# those of sign-off's rules. Returns the nets whose driver is at its
# largest size and still misses.
proc ::eco::size_drivers {} {
    set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
    set sizes [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.+)_([0-9]+)$} $name -> family drive]} continue
            set banned 0
            foreach pattern $dont_use {
                if {[string match $pattern $name]} { set banned 1 }
            }
            if {!$banned} {
                dict lappend sizes $family [list $drive $name]
            }
        }
    }
    set resized 0
    set stuck {}
    for {set pass 1} {$pass <= 8} {incr pass} {
        set drivers {}
        set stuck {}
        set undriven {}
        foreach pin [electrical_violators] {
            set inst [driver_of $pin]
            if {$inst eq "NULL"} {
                lappend undriven $pin
                continue
            }
            dict set drivers [$inst getName] $inst
        }
        set changed 0
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.+)_([0-9]+)$} $master -> family drive] || ![dict exists $sizes $family]} {
                lappend stuck $name
                continue
            }
            set next ""
            foreach entry [lsort -integer -index 0 [dict get $sizes $family]] {
                if {[lindex $entry 0] > $drive} {
                    set next [lindex $entry 1]
                    break
                }
            }
            if {$next eq ""} {
                lappend stuck $name
                continue
            }
            replace_cell $name $next
            incr changed
        }
        utl::info FLW 935 "eco: sizing pass $pass upsized $changed drivers, [llength [lsort -unique $stuck]] violating nets left at their largest driver"
        incr resized $changed
        if {$changed == 0} break
    }
    utl::info FLW 936 "eco: $resized upsizes; left at the largest size: [lsort -unique $stuck]; driven by a port or macro: [lsort -unique $undriven]"
    return [list [lsort -unique $stuck] [lsort -unique $undriven]]
}

# an instance name and a net name that the database does not hold yet, since
# every round adds cells under the same stems
proc ::eco::fresh_names {stem} {
    variable serial
    if {![info exists serial]} {
        set serial 0
    }
    set block [ord::get_db_block]
    while {[$block findInst ${stem}_$serial] ne "NULL" || [$block findNet ${stem}_net_$serial] ne "NULL"} {
        incr serial
    }
    set names [list ${stem}_$serial ${stem}_net_$serial]
    incr serial
    return $names
}

# Nets that sizing cannot mend get a buffer:
# - a net whose driver is already at its largest size: the loads beyond
#   the median distance from the driver move behind a buffer placed at
#   the far load that stands nearest their centroid;
# - a net that a lane's or SRAM's output drives: all loads move behind a
#   buffer placed at the load that stands nearest the driving pin.
# The buffer is a clkbuf_16 on the clock tree and a buf_16 elsewhere, made
# by hand since insert_buffer refuses the tree's nets. Only a standard
# cell's pin (an antenna diode's too) gives a site, so the buffer lands in
# a row. The new net is timed on estimates until the next extraction.
# On the clock tree a new buffer must not add a stage, or every register
# behind it arrives a buffer's delay late: in run top-15 five repeaters on
# register-tree branch nets put 37 port registers up to 0.61 ns past the
# mean. Where a clock net's driver is a non-inverting buffer, the new
# buffer hangs from that driver's input net, as its sibling, so the loads
# it takes keep their depth in the tree. Any other net is its own parent,
# and so is a net whose parent carries a non-default rule: in the first
# attempt of run top-16, hanging the lane clocks' repeaters from the trunk
# clknet_0_clk made global routing drop the trunk's rule round them
# (GRT-0273). That attempt, and the second one without it, then stopped
# when detailed routing refused the guides after antenna repair (DRT-0352).
proc ::eco::tree_parent {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
            return $net
        }
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return $net
        }
        set parent [[lindex $inputs 0] getNet]
        if {[$parent getNonDefaultRule] ne "NULL"} {
            return $net
        }
        return $parent
    }
    return $net
}

# A tree buffer whose loads all moved behind its new sibling drives
# nothing and serves no function: clkbuf_6_21__f_clk_regs in top-16,
# clkbuf_6_7 and clkbuf_6_23 in top-17 (sign-off's structure check did not
# name them). Each goes, with its net; the input net is rerouted as a
# touched net. Removing one can leave its own driver idle, so this repeats.
proc ::eco::idle_tree_buffers {} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                lappend idle $inst
            }
        }
    }
    return $idle
}

proc ::eco::drop_idle_tree_buffers {} {
    set count 0
    while {[llength [set idle [idle_tree_buffers]]] > 0} {
        foreach inst $idle {
            set net [[$inst findITerm X] getNet]
            utl::info FLW 946 "eco: [$inst getName] drives nothing on the clock tree and goes, with [$net getName]"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr count
        }
    }
    return $count
}

# A repeater that takes an output port puts the port on a new net, while
# the old net keeps the port's name; the written netlist then joins the
# register's net and the last repeater's net under one name, which sign-off
# read as a loop through the repeaters and two drivers on scan_out[2] and
# scan_out[3] (top-17). Where another net bears a port's name, that net
# takes a fresh name and the net that holds the port takes the port's.
proc ::eco::port_net_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] != 1} continue
        set other [$block findNet $name]
        if {$other eq "NULL"} continue
        lassign [fresh_names eco_port] unused fresh
        $other rename $fresh
        utl::info FLW 947 "eco: the net [$net getName] holds port $name and takes its name"
        $net rename $name
        incr renamed
    }
    return $renamed
}

proc ::eco::split_net {net output loads count {parent ""}} {
    set block [ord::get_db_block]
    if {$parent eq ""} {
        set parent [tree_parent $net]
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_16"}]
    lassign [fresh_names eco_split] buffer_name net_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $kind] $buffer_name]
    set new_net [odb::dbNet_create $block $net_name]
    $new_net setSigType [$net getSigType]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $new_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    return $buffer
}

# whether an instance drives a clock net: a tree buffer, delay cell or
# clock gate, as against a register or a diode
proc ::eco::drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The sinks of a clock branch net that the tree builder left far out:
# cells that drive no clock net, more than rehang_um from the driver, with
# the antenna diodes whose nearest other load is one of them. LOADS holds
# {distance iterm x y} from the driver. A first version knew tree cells by
# their names (clkbuf, buf), took the delay cell of a leaf for a sink, and
# in run top-35 put the reset synchroniser's leaf one stage deeper, 1.01 ns
# after the port registers' mean at ss.
proc ::eco::far_clock_sinks {loads} {
    variable rehang_um
    set far {}
    set near {}
    set diodes {}
    foreach load $loads {
        lassign $load distance iterm x y
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__diode_* $master]} {
            lappend diodes $load
        } elseif {![drives_clock $inst] && $distance > $rehang_um * 1000} {
            lappend far $load
        } else {
            lappend near $load
        }
    }
    set branch 0
    foreach load $near {
        if {[drives_clock [[lindex $load 1] getInst]]} {
            set branch 1
        }
    }
    if {$far eq {} || !$branch} {
        return {}
    }
    set moved [lmap load $far {lindex $load 1}]
    foreach diode $diodes {
        lassign $diode - iterm x y
        set best 1e18
        set owner ""
        foreach load [concat $far $near] {
            set d [expr {abs([lindex $load 2] - $x) + abs([lindex $load 3] - $y)}]
            if {$d < $best} {
                set best $d
                set owner $load
            }
        }
        if {$owner in $far} {
            lappend moved $iterm
        }
    }
    return $moved
}

proc ::eco::split_nets {instances pins} {
    set block [ord::get_db_block]
    set count 0
    set outputs {}
    foreach name $instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        # A gate or register at its largest size gets a buffer beside it
        # that takes all its loads. Splitting off the far half of the loads
        # leaves the wire to them on the driver: in the first clean run of
        # this stage, grant_pixel[6] (a nand4_4, both loads 320 um away)
        # got a new buffer at its far load in every round and stayed at
        # 0.81 ns. A buffer that is itself at its largest size has its far
        # half split off, so that a large net spreads over more buffers.
        set mode [expr {[string match *buf_* [[$inst getMaster] getName]] ? "far" : "all"}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [list $mode $iterm]
            }
        }
    }
    foreach pin $pins {
        set net NULL
        set iterm [find_iterm $pin]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
        }
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "BLOCK"} {
                lappend outputs [list all $other]
            }
        }
    }
    set done {}
    foreach entry $outputs {
        lassign $entry mode output
        set net [$output getNet]
        if {[$net getName] in $done} continue
        lappend done [$net getName]
        lassign [$output getAvgXY] ok dx dy
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
        }
        set loads [lsort -integer -index 0 $loads]
        # A clock branch net (one that drives clock buffers) at its
        # largest driver had its far half of loads split off behind a new
        # buffer at their centroid, hung from the driver's input net. In
        # run top-33's database (trial e7) the first round so split
        # clknet_3_0__leaf_clk_regs: the new buffer stood far from the
        # parent net's driver, and setup went to -0.818 ns and hold to
        # -0.472 ns. That net's slew came from two registers on it 575 and
        # 1,097 um from its driver, with 12 diodes on their wires; on a
        # branch net they sat one stage above the registers round them,
        # clocked about 1 ns early. Such far sinks alone now go behind a
        # new buffer beside the driver and driven by the net itself, which
        # puts them at the depth of the registers round them and leaves
        # the tree buffers where they are.
        if {$mode eq "far" && [$net getSigType] eq "CLOCK"} {
            set far [far_clock_sinks $loads]
            if {$far ne {}} {
                set buffer [split_net $net $output $far $count $net]
                $buffer setLocation [expr {int($dx)}] [expr {int($dy)}]
                $buffer setPlacementStatus PLACED
                utl::info FLW 956 "eco: [$net getName] split, [llength $far] of [llength $loads] loads (far sinks and their diodes) behind [$buffer getName] ([[$buffer getMaster] getName]) beside its driver"
                incr count
                continue
            }
        }
        if {$mode eq "far"} {
            if {[llength $loads] < 2} continue
            set moved [lrange $loads [expr {[llength $loads] / 2}] end]
            set cx 0
            set cy 0
            foreach load $moved {
                set cx [expr {$cx + [lindex $load 2]}]
                set cy [expr {$cy + [lindex $load 3]}]
            }
            set cx [expr {$cx / [llength $moved]}]
            set cy [expr {$cy / [llength $moved]}]
        } else {
            # A block's output pin cannot be sized, and a gate here is at its
            # largest, so the buffer goes beside the pin and takes the whole
            # wire. Placed at the nearest load, as before, it left the wire
            # on the pin: in top-21, 0.22 pF from u_lane3's scan_out[1] to a
            # buffer 780 um away, 0.93 ns of slew. make_room moves it from
            # the block's edge or the driver to a free row.
            set moved $loads
            if {[llength $moved] > 0} {
                set buffer [split_net $net $output [lmap load $moved {lindex $load 1}] $count]
                $buffer setLocation [expr {int($dx)}] [expr {int($dy)}]
                $buffer setPlacementStatus PLACED
                utl::info FLW 937 "eco: [$net getName] split, all [llength $moved] loads behind [$buffer getName] ([[$buffer getMaster] getName]) at its driver"
                incr count
            }
            continue
        }
        set site ""
        set best 1e18
        foreach load $moved {
            lassign $load distance iterm x y
            if {![string match CORE* [[[$iterm getInst] getMaster] getType]]} continue
            set d [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$d < $best} {
                set best $d
                set site [list $x $y]
            }
        }
        if {$site eq "" || [llength $moved] == 0} {
            utl::warn FLW 938 "eco: [$net getName] has no standard cell load to place a buffer at"
            continue
        }
        set buffer [split_net $net $output [lmap load $moved {lindex $load 1}] $count]
        $buffer setLocation [lindex $site 0] [lindex $site 1]
        $buffer setPlacementStatus PLACED
        utl::info FLW 937 "eco: [$net getName] split, [llength $moved] of [llength $loads] loads behind [$buffer getName] ([[$buffer getMaster] getName])"
        incr count
    }
    global_connect
    return $count
}

# Repeaters along a routed path
# Where a channel is full, detailed routing takes some nets far round the
# lanes and banks, even through the margin between the core and the die
# edge: in run top-11, twenty nets ran two to seven times their pins' span
# (net11492: 413 um apart, 2,669 um routed on met1 and met2, 4.4 kohm),
# and no driver size mends such a net. Each net that still misses after
# sizing and whose routed path from its driver to a load exceeds
# ECO_REPEATER_UM (default 600 um, twice that on the clock tree) gets
# repeaters at equal steps along that path; the loads downstream of each
# repeater's point move behind it.

# the routed segments of a net as a list of {x1 y1 x2 y2}
proc ::eco::wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        if {$op in {0 1 2 3}} {
            set previous {}
        } elseif {$op in {4 5}} {
            set point [$decoder getPoint]
            if {[llength $previous] == 2 && $point ne $previous} {
                lappend segments [concat $previous $point]
            }
            set previous [lrange $point 0 1]
        }
    }
    return $segments
}

# Shortest paths over a net's routed segments from the driver's pin:
# returns a dict of node -> {distance parent}, nodes being "x y" points,
# with each segment split where another segment ends on it.
proc ::eco::route_tree {segments source} {
    set points {}
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        lappend points [list $x1 $y1] [list $x2 $y2]
    }
    set points [lsort -unique $points]
    set edges [dict create]
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set on {}
        foreach point $points {
            lassign $point x y
            if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
                && ($x1 == $x2 || $y1 == $y2)} {
                lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $point]
            }
        }
        set on [lsort -integer -index 0 $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            set a [lindex $on [expr {$i - 1}] 1]
            set b [lindex $on $i 1]
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }
    set start ""
    set best 1e18
    foreach point $points {
        set d [expr {abs([lindex $point 0] - [lindex $source 0]) + abs([lindex $point 1] - [lindex $source 1])}]
        if {$d < $best} {
            set best $d
            set start $point
        }
    }
    # Dijkstra over a few hundred nodes: a sorted frontier is enough
    set tree [dict create $start [list 0 ""]]
    set frontier [list [list 0 $start]]
    set done [dict create]
    while {[llength $frontier] > 0} {
        set frontier [lsort -integer -index 0 $frontier]
        lassign [lindex $frontier 0] distance node
        set frontier [lrange $frontier 1 end]
        if {[dict exists $done $node]} continue
        dict set done $node 1
        if {![dict exists $edges $node]} continue
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set candidate [expr {$distance + $length}]
            if {![dict exists $tree $next] || $candidate < [lindex [dict get $tree $next] 0]} {
                dict set tree $next [list $candidate $node]
                lappend frontier [list $candidate $next]
            }
        }
    }
    return $tree
}

proc ::eco::nearest_node {tree x y} {
    set best ""
    set best_distance 1e18
    dict for {node entry} $tree {
        set d [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$d < $best_distance} {
            set best $node
            set best_distance $d
        }
    }
    return $best
}

# the point at a given distance along the tree path that ends at node
proc ::eco::point_along {tree node distance} {
    while {1} {
        lassign [dict get $tree $node] here parent
        if {$parent eq ""} {
            return [list $node $node]
        }
        set there [lindex [dict get $tree $parent] 0]
        if {$there <= $distance} {
            set f [expr {double($distance - $there) / max(1, $here - $there)}]
            set x [expr {round([lindex $parent 0] + $f * ([lindex $node 0] - [lindex $parent 0]))}]
            set y [expr {round([lindex $parent 1] + $f * ([lindex $node 1] - [lindex $parent 1]))}]
            return [list [list $x $y] $node]
        }
        set node $parent
    }
}

# is the tree path from the root to node passing through via?
proc ::eco::below {tree node via} {
    while {$node ne ""} {
        if {$node eq $via} {
            return 1
        }
        set node [lindex [dict get $tree $node] 1]
    }
    return 0
}

# a point clamped into the core; legalise places the cell in a row
proc ::eco::free_site {x y} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}

proc ::eco::repeat_nets {instances} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set data_step [expr {([info exists ::env(ECO_REPEATER_UM)] ? $::env(ECO_REPEATER_UM) : 600) * $dbu}]
    set left {}
    set count 0
    foreach name $instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
        }
        if {$output eq "NULL"} {
            lappend left $name
            continue
        }
        set net [$output getNet]
        # Each repeater adds a stage of delay, and on the tree the whole
        # stage counts as skew: clock nets, which run on met3 and met4 at
        # a fifth of met1's resistance, get them twice as far apart.
        set step [expr {[$net getSigType] eq "CLOCK" ? 2 * $data_step : $data_step}]
        set segments [wire_segments $net]
        lassign [$output getAvgXY] ok dx dy
        if {[llength $segments] == 0} {
            lappend left $name
            continue
        }
        set tree [route_tree $segments [list $dx $dy]]
        set far_node ""
        set far 0
        set load_nodes {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lassign [$iterm getAvgXY] ok x y
            set node [nearest_node $tree $x $y]
            lappend load_nodes [list $iterm $node]
            set d [lindex [dict get $tree $node] 0]
            if {$d > $far} {
                set far $d
                set far_node $node
            }
        }
        # output ports are loads too
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set node [nearest_node $tree [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend load_nodes [list $bterm $node]
            set d [lindex [dict get $tree $node] 0]
            if {$d > $far} {
                set far $d
                set far_node $node
            }
        }
        if {$far <= $step} {
            lappend left $name
            continue
        }
        set repeaters [expr {int(ceil(double($far) / $step)) - 1}]
        set kind [expr {[$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_16"}]
        # the first repeater on the clock tree is the driver's sibling
        # (tree_parent); those after it follow in a chain
        set current [tree_parent $net]
        set sibling [expr {$current ne $net}]
        set all_nodes $load_nodes
        set stages [dict create]
        for {set i 1} {$i <= $repeaters} {incr i} {
            set at [expr {$far * $i / ($repeaters + 1)}]
            lassign [point_along $tree $far_node $at] point downstream
            set moved {}
            foreach entry $load_nodes {
                lassign $entry iterm node
                if {[below $tree $node $downstream]} {
                    lappend moved $iterm
                }
            }
            if {[llength $moved] == 0} break
            # Where every load lies beyond the first point of a lifted
            # repeater, the repeater would leave the tree buffer driving
            # nothing. The buffer moves to that point instead: it keeps its
            # input and its depth, and no cell is added or removed. In the
            # first runs with this stage in the flow (top-19 and top-20), removing
            # such idle buffers after the flow's own detailed routing
            # crashed the router's pin access in the same session (signal
            # 11 in FlexPA::genInstRowPattern) on both placements tried.
            if {$i == 1 && $current ne $net && [llength $moved] == [llength $load_nodes]} {
                lassign [free_site {*}$point] x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                utl::info FLW 948 [format "eco: tree buffer %s moves to (%.0f, %.0f) um, %.0f of %.0f um along the route of %s, since all %d loads lie beyond" \
                    $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$at / double($dbu)}] \
                    [expr {$far / double($dbu)}] [$net getName] [llength $moved]]
                set current $net
                incr count
                continue
            }
            lassign [fresh_names eco_repeater] buffer_name net_name
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $kind] $buffer_name]
            set new_net [odb::dbNet_create $block $net_name]
            $new_net setSigType [$net getSigType]
            [$buffer findITerm A] connect $current
            [$buffer findITerm X] connect $new_net
            foreach iterm $moved {
                $iterm disconnect
                $iterm connect $new_net
            }
            lassign [free_site {*}$point] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            utl::info FLW 939 [format "eco: repeater %s on %s at (%.0f, %.0f) um, %.0f of %.0f um along its route, %d loads behind it" \
                $buffer_name [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {$at / double($dbu)}] [expr {$far / double($dbu)}] [llength $moved]]
            set current $new_net
            if {$i > 1 || !$sibling} {
                foreach iterm $moved {
                    dict incr stages $iterm
                }
            }
            # loads already moved stay behind this repeater
            set load_nodes [lmap entry $load_nodes {expr {[lindex $entry 0] in $moved ? $entry : [continue]}}]
            incr count
        }
        incr count [balance_stages $net $tree $all_nodes $stages]
    }
    global_connect
    return $left
}

# On a trunk of the clock tree, a chain of repeaters adds stages only in
# front of the loads behind it, and the loads that branch off before it
# arrive that much earlier. In run top-24 two repeaters on clk_root, whose
# route to the macro tree's root detoured 2,553 um below the lower left
# bank, took only that root: the lanes were then clocked 0.26 to 0.40 ns
# after the registers at ff, and flat timing missed hold by 0.035 ns on
# paths from the event slices into the lanes. Here every load of a trunk
# (a clock net that drives no register) that a chain leaves short gets the
# missing clkbuf_16 stages on its own branch, placed at equal steps along
# its route, so that each stage also drives a share of the branch's wire,
# as the chain's repeaters do. Leaf nets keep the chain alone: there the
# port-skew step moves the port registers that end up late.
proc ::eco::balance_stages {net tree load_nodes stages} {
    if {[$net getSigType] ne "CLOCK" || [dict size $stages] == 0} {
        return 0
    }
    set loads {}
    foreach entry $load_nodes {
        set iterm [lindex $entry 0]
        if {![string match *ITerm* $iterm]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match *diode* [$master getName]]} continue
        if {[$master isSequential]} {
            return 0
        }
        lappend loads $entry
    }
    set deepest 0
    foreach entry $loads {
        set depth [expr {[dict exists $stages [lindex $entry 0]] ? [dict get $stages [lindex $entry 0]] : 0}]
        set deepest [expr {max($deepest, $depth)}]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach entry $loads {
        lassign $entry iterm node
        set depth [expr {[dict exists $stages $iterm] ? [dict get $stages $iterm] : 0}]
        set missing [expr {$deepest - $depth}]
        if {$missing <= 0} continue
        set source [$iterm getNet]
        set length [lindex [dict get $tree $node] 0]
        for {set k 1} {$k <= $missing} {incr k} {
            lassign [point_along $tree $node [expr {$length * $k / ($missing + 1)}]] point
            lassign [fresh_names eco_balance] buffer_name net_name
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $buffer_name]
            set new_net [odb::dbNet_create $block $net_name]
            $new_net setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $new_net
            lassign [free_site {*}$point] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set source $new_net
            incr added
        }
        $iterm disconnect
        $iterm connect $source
        utl::info FLW 953 [format "eco: %s on %s gets %d clkbuf_16 stages on its %.0f um branch, level with the %d repeaters of the chain" \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName] $missing \
            [expr {$length / double($dbu)}] $deepest]
    }
    return $added
}

# Legalisation
# With every unchanged cell locked, the legaliser's own search failed on
# twelve repeaters whose route points lay beside a lane at the die's edge
# or in a full channel (DPL-0036). Before it runs, each new or resized cell
# that overlaps a locked one, or stands off the rows, is moved to the
# nearest gap in a row that fits it, found from the rows and the locked
# cells' outlines; the legaliser then only aligns.

# rows as {y xmin xmax site_width orient}
proc ::eco::rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    return $rows
}

proc ::eco::occupy {occupancy inst} {
    upvar $occupancy occ
    set box [$inst getBBox]
    dict lappend occ [$box yMin] [list [$box xMin] [$box xMax]]
}

proc ::eco::overlaps {occupancy inst {rows {}}} {
    set box [$inst getBBox]
    if {![dict exists $occupancy [$box yMin]]} {
        return 1
    }
    # a cell that stands on no row, such as over a block, needs a gap too
    if {[llength $rows] > 0} {
        set on_row 0
        foreach row $rows {
            lassign $row ry rx0 rx1
            if {$ry == [$box yMin] && $rx0 <= [$box xMin] && [$box xMax] <= $rx1} {
                set on_row 1
                break
            }
        }
        if {!$on_row} {
            return 1
        }
    }
    foreach span [dict get $occupancy [$box yMin]] {
        if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
            return 1
        }
    }
    return 0
}

# the nearest free spot for a cell of the given width, as {x y orient}
proc ::eco::find_gap {rows occupancy x y width} {
    set best ""
    set best_cost 1e18
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row ry rx0 rx1 site orient
        set dy [expr {abs($ry - $y)}]
        if {$dy >= $best_cost} continue
        set spans [expr {[dict exists $occupancy $ry] ? [lsort -integer -index 0 [dict get $occupancy $ry]] : {}}]
        set start $rx0
        foreach span [concat $spans [list [list $rx1 $rx1]]] {
            lassign $span s0 s1
            set end [expr {min($s0, $rx1)}]
            if {$end - $start >= $width} {
                set cx [expr {min(max($x, $start), $end - $width)}]
                set cx [expr {$rx0 + int(ceil(double($cx - $rx0) / $site)) * $site}]
                if {$cx + $width <= $end} {
                    set cost [expr {abs($cx - $x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $cx $ry $orient]
                    }
                }
            }
            set start [expr {max($start, $s1)}]
        }
    }
    return $best
}

# place the changed cells: those in changed that overlap or stand off the rows
proc ::eco::make_room {changed} {
    set block [ord::get_db_block]
    set rows [rows]
    set occupancy [dict create]
    set names [dict create]
    foreach inst $changed {
        dict set names [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $names [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        occupy occupancy $inst
    }
    set moved 0
    foreach inst $changed {
        if {[overlaps $occupancy $inst $rows]} {
            set box [$inst getBBox]
            set spot [find_gap $rows $occupancy [$box xMin] [$box yMin] [[$inst getMaster] getWidth]]
            if {$spot eq ""} {
                utl::warn FLW 941 "eco: no gap in the rows for [$inst getName]"
                continue
            }
            lassign $spot x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            incr moved
        }
        occupy occupancy $inst
    }
    utl::info FLW 942 "eco: $moved of [llength $changed] new or resized cells moved to free gaps before legalisation"
}

# Port registers off the mean arrival
# Sign-off holds the clock pins of the registers behind the functional ports
# within its limit of the clock's mean arrival, at every corner. It takes
# a pin's arrival as the midpoint of its early and late latency, derates
# included, and the mean over every register that is not a macro: the
# measure of the procedures in the sign-off installation's sdc.tcl, which
# the SDCs source for their port budgets. The ECO measures with the same
# procedures, at each corner that it has loaded. Port registers are those
# that an input port other than clk and scan_en reaches at a pin other than
# an asynchronous reset or set, and those that reach an output port, the
# scan chains' first and last registers included; so counted, the top has
# 306 and the lane 253, as at sign-off. Each port register that stands
# further off than ECO_PORT_SKEW moves to the nearest leaf buffer whose
# registers arrive near the mean.
source /opt/signoff/sdc.tcl

proc ::eco::port_registers {} {
    set skipped {clk scan_en}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $skipped} {
            lappend inputs $port
        }
    }
    set outputs [all_outputs]
    set block [ord::get_db_block]
    set registers [dict create]
    # a register that an input reaches only at its asynchronous reset or
    # set is no port register
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        # an output port that an input reaches has no cell
        if {[catch {get_property $pin lib_pin_name} lib_pin] || $lib_pin in {RESET_B SET_B}} continue
        lappend cells [get_cells -of_objects $pin]
    }
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
    foreach cell $cells {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        }
        if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" || ![[$inst getMaster] isSequential]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict set registers [$inst getName] $inst
    }
    return [dict values $registers]
}

# in the SDC's time unit, ns
proc ::eco::pin_arrival {inst pin_name} {
    return [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
}

# {corner ns}: sign-off's measure of the clock at one pin of an instance
proc ::eco::clock_at {inst pin_name} {
    set pin [get_pins "[$inst getName]/$pin_name"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} {
        error "no arrival of clk at [$inst getName]/$pin_name"
    }
    return [dict map {corner seconds} [dict get $found clk] {expr {$seconds * 1e9}}]
}

# the largest distance from the mean over the corners, in ns
proc ::eco::off_mean {times means} {
    set off 0.0
    dict for {corner time} $times {
        set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    return $off
}

# {instance {corner ns}} for every register of clk that is not a macro, and
# {corner ns}, their mean
proc ::eco::register_clocks {} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all clk]} {
        utl::error FLW 963 "eco: sign-off's measure finds no register of clk"
    }
    set times {}
    set sums {}
    dict for {pin corners} [dict get $all clk] {
        set ns [dict map {corner seconds} $corners {expr {$seconds * 1e9}}]
        dict set times [[sta::sta_to_db_inst [$pin instance]] getName] $ns
        dict for {corner time} $ns {
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
        }
    }
    set count [dict size $times]
    return [list $times [dict map {corner sum} $sums {expr {$sum / $count}}]]
}

# returns the number of port registers that still stand off the mean
proc ::eco::port_skew_repair {apply} {
    variable port_skew
    if {$port_skew <= 0} {
        return 0
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [port_registers]
    if {[llength $registers] == 0} {
        return 0
    }
    lassign [register_clocks] times means
    set off {}
    set worst 0.0
    set worst_name ""
    foreach inst $registers {
        set name [$inst getName]
        if {![dict exists $times $name]} {
            utl::error FLW 964 "eco: sign-off's measure has no clock arrival at port register $name"
        }
        set distance [off_mean [dict get $times $name] $means]
        if {$distance > $worst} {
            set worst $distance
            set worst_name $name
        }
        if {$distance > $port_skew} {
            lappend off $inst
        }
    }
    set shown [join [lmap {corner mean} $means {format "%s %.3f" $corner $mean}] ", "]
    utl::info FLW 950 [format "eco: %d port registers against the mean clock arrival (%s ns): worst %.3f ns off (%s), %d more than %.2f ns off" \
        [llength $registers] $shown $worst $worst_name [llength $off] $port_skew]
    if {!$apply || [llength $off] == 0} {
        return [llength $off]
    }

    # leaf buffers drive registers alone; a leaf's registers arrive at the
    # mean of their own arrivals
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set leaf 1
        set sums {}
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![[[$iterm getInst] getMaster] isSequential]} {
                set leaf 0
            } elseif {[dict exists $times [[$iterm getInst] getName]]} {
                dict for {corner time} [dict get $times [[$iterm getInst] getName]] {
                    dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
                }
                incr count
            }
        }
        if {!$leaf || $driver eq "NULL" || $count == 0} continue
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sky130_fd_sc_hd__clkbuf_* $master] && ![string match sky130_fd_sc_hd__buf_* $master]} continue
        set arrival [dict map {corner sum} $sums {expr {$sum / $count}}]
        lappend leaves [list $net [::rehang::center [$driver getInst]] $arrival [::rehang::domain $net] [$driver getInst]]
    }
    set moved 0
    foreach inst $off {
        lassign [::rehang::center $inst] x y
        set clock [$inst findITerm CLK]
        set best NULL
        set best_distance 1e18
        set own_domain [::rehang::domain [$clock getNet]]
        foreach entry $leaves {
            lassign $entry net center arrival domain
            if {$net eq [$clock getNet] || $domain ne $own_domain} continue
            # the register's own wire adds a little, so aim inside the window
            if {[off_mean $arrival $means] > $port_skew - 0.1} continue
            lassign $center lx ly
            set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
            if {$distance < $best_distance && $distance <= 300} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            if {[catch {own_port_leaf $inst $means $leaves} placed]} {
                utl::warn FLW 959 "eco: no own leaf for [$inst getName]: $placed"
            } elseif {$placed} {
                incr moved
            } else {
                utl::warn FLW 951 "eco: no leaf near the mean arrival within 300 um of [$inst getName]"
            }
            continue
        }
        set from [[$clock getNet] getName]
        $clock disconnect
        $clock connect $best
        utl::info FLW 952 [format "eco: port register %s (%.3f ns off the mean) from %s to %s, %.0f um away" \
            [$inst getName] [off_mean [dict get $times [$inst getName]] $means] $from [$best getName] $best_distance]
        incr moved
    }
    return [expr {[llength $off] - $moved}]
}

# A port register with no leaf near the mean within reach gets a clkbuf_4
# of its own, beside the driver of a clock net of its own domain whose
# arrival, plus a leaf stage, lands nearest the mean at every corner. The
# leaf stage, at each corner, is the median over the free clkbuf leaves of
# their registers' arrival less their input's.
proc ::eco::own_port_leaf {inst means leaves} {
    variable port_skew
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock [$inst findITerm CLK]
    set own_domain [::rehang::domain [$clock getNet]]
    lassign [::rehang::center $inst] x y

    set stages {}
    foreach entry $leaves {
        set driver [lindex $entry 4]
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
        if {[catch {clock_at $driver A} input]} continue
        dict for {corner time} [lindex $entry 2] {
            dict lappend stages $corner [expr {$time - [dict get $input $corner]}]
        }
    }
    if {[dict size $stages] == 0} {
        return 0
    }
    set stage [dict map {corner values} $stages {
        lindex [lsort -real $values] [expr {[llength $values] / 2}]
    }]

    set best NULL
    set best_error 1e18
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq [$clock getNet]} continue
        if {[::rehang::domain $net] ne $own_domain} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} continue
        if {![regexp {__clkbuf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} continue
        lassign [::rehang::center [$driver getInst]] dx dy
        if {(abs($dx - $x) + abs($dy - $y)) / double($dbu) > 300} continue
        if {[catch {clock_at [$driver getInst] X} arrival]} continue
        set expected [dict map {corner time} $arrival {expr {$time + [dict get $stage $corner]}}]
        set error [off_mean $expected $means]
        if {$error < $best_error} {
            set best $driver
            set best_error $error
        }
    }
    if {$best eq "NULL" || $best_error > $port_skew - 0.15} {
        return 0
    }

    lassign [fresh_names eco_port_leaf] buffer_name net_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] $buffer_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$best getNet]
    [$buffer findITerm X] connect $net
    set from [[$clock getNet] getName]
    $clock disconnect
    $clock connect $net
    $buffer setLocation {*}[[$best getInst] getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 958 [format "eco: port register %s from %s to its own leaf %s on %s, %.3f ns off the mean expected" \
        [$inst getName] $from $buffer_name [[$best getNet] getName] $best_error]
    return 1
}

# SRAM clock pins on the routed tree
# The tree stage hangs each SRAM clock pin from the input net of a nearby
# buffer that drives registers, which can be a buffer two levels above the
# leaves: in top-37 u_bank3/u_sram/clk1 came 0.64 ns before the earliest
# flip-flop at ss and set the early end of the register spread (1.305 ns
# against 0.664 ns for the flip-flops alone). A pin that comes before the
# earliest flip-flop or after the latest has its buffer moved, beside the
# leaves, to the input net of a leaf buffer of the free clock within 300 um
# whose driver's output arrival, plus the buffer's own stage, lands nearest
# the flip-flops' median. On top-37's database the first version, which
# took any clock net, moved two buffers onto leaf output nets, where they
# came 0.4 ns later than foreseen. Returns the number of pins still outside.
proc ::eco::sram_clocks {apply} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match sky130_fd_sc_hd__* [get_name [[$pin instance] cell]]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        return 0
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]

    set off 0
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set arrival [pin_arrival $inst [[$iterm getMTerm] getName]]
            if {$arrival >= $earliest && $arrival <= $latest} continue
            incr off
            if {!$apply} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            set input [$buffer findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            set stage [expr {$arrival - [pin_arrival $buffer A]}]
            lassign [::rehang::center $buffer] x y
            set best NULL
            set best_error [expr {abs($arrival - $median)}]
            foreach candidate [$block getNets] {
                if {[$candidate getSigType] ne "CLOCK" || $candidate eq $net} continue
                set source [$candidate getFirstOutput]
                if {$source eq "NULL"} continue
                set source_inst [$source getInst]
                if {![regexp {__clk(buf_[0-9]+|dlybuf4s[0-9]+_[0-9]+)$} [[$source_inst getMaster] getName]]} continue
                if {[::rehang::domain $candidate] ne ""} continue
                set feeds_leaf 0
                foreach load [$candidate getITerms] {
                    if {[$load isInputSignal] && [string match clkbuf_leaf_* [[$load getInst] getName]]} {
                        set feeds_leaf 1
                        break
                    }
                }
                if {!$feeds_leaf} continue
                lassign [::rehang::center $source_inst] sx sy
                if {(abs($sx - $x) + abs($sy - $y)) / double($dbu) > 300} continue
                if {[catch {pin_arrival $source_inst [[$source getMTerm] getName]} source_arrival]} continue
                set error [expr {abs($source_arrival + $stage - $median)}]
                if {$error < $best_error - 0.05} {
                    set best $candidate
                    set best_error $error
                    set expected [expr {$source_arrival + $stage}]
                }
            }
            if {$best eq "NULL"} continue
            set from [[$input getNet] getName]
            $input disconnect
            $input connect $best
            incr off -1
            utl::info FLW 961 [format "eco: %s/%s at %.3f ns against the flip-flops' median %.3f: its buffer %s from %s to %s, %.3f ns expected" \
                [$inst getName] [[$iterm getMTerm] getName] $arrival $median [$buffer getName] $from [$best getName] \
                $expected]
        }
    }
    return $off
}

# repair_antennas routes the diodes' nets again incrementally. While any
# gcell of the design is over capacity, it marks every guide of those nets
# congested, pin access included, and detailed routing then refuses the
# whole design (DRT-0352). The ECO's own reroute, with -allow_congestion,
# leaves the same overflow unmarked. Seen in run top-33's first round: 22
# diodes on 19 nets, whose marked guides lay far apart. The guides stay as
# global routing drew them, only without the mark; detailed routing and
# sign-off's DRC judge the routes.
proc ::eco::unmark_congested_guides {} {
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        set marked {}
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend marked $guide
            }
        }
        if {$marked eq {}} {
            continue
        }
        foreach guide $marked {
            set layer [$guide getLayer]
            set via [$guide getViaLayer]
            set box [$guide getBox]
            set term [$guide isConnectedToTerm]
            set jumper [$guide isJumper]
            odb::dbGuide_destroy $guide
            set guide [odb::dbGuide_create $net $layer $via $box 0]
            $guide setIsConnectedToTerm $term
            $guide setIsJumper $jumper
        }
        incr nets
    }
    if {$nets > 0} {
        utl::warn FLW 955 "eco: the guides of $nets nets that antenna repair marked congested are kept without the mark"
    }
}

# The clock's upper nets keep straight guides where the flow gives them
# (ECO_GUIDES_TCL, the top's trunk_guides.tcl): incremental routing of a
# touched trunk net in the crowded arm detoured as the first pass had, and
# in top-36 took the west trunk net to 3.46 times its reach. Guides steer
# only the nets that detailed routing routes again, so every such net gets
# them.
proc ::eco::straight_guides {} {
    if {![info exists ::env(ECO_GUIDES_TCL)] || $::env(ECO_GUIDES_TCL) eq ""} {
        return
    }
    if {[info commands ::trunk_guides::apply] eq ""} {
        source $::env(ECO_GUIDES_TCL)
    }
    ::trunk_guides::apply $::env(TRUNK_GUIDE_UM)
}

proc ::eco::round {index} {
    variable setup_margin
    variable hold_margin
    set block [ord::get_db_block]
    set before [snapshot]

    # Only new and resized cells may move in legalisation. The cells are
    # kept by name, since the round may remove some (drop_idle_tree_buffers).
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked [$inst getName]
        }
    }

    global_route -start_incremental
    # A register that the tree builder left far out on a branch net moves
    # to its nearest leaf buffer. Antenna diodes added after repair load
    # some nets beyond the slew limit: their drivers are upsized from the
    # extracted loads, and a net whose driver is at its largest is split.
    if {$::eco::rehang_um > 0} {
        ::rehang::registers $::eco::rehang_um
    }
    sram_clocks 1
    port_skew_repair 1
    lassign [size_drivers] stuck undriven
    split_nets [repeat_nets $stuck] $undriven
    port_net_names
    drop_idle_tree_buffers
    trim_hold_cells
    # Buffer removal is left out: on top-17's second round it crashed the
    # resizer (a segmentation fault in UnbufferMove's slew estimate, deep
    # in Resizer::stitchTrees), and the buffers here are the repeaters and
    # repair buffers that the routed nets need.
    # Rebuffering reads the nets' global routes, and on some routed nets it
    # cannot build a tree from them (RSZ-0074, top-17's third attempt).
    # What setup repair changed up to such a stop stays, the round goes on,
    # and the next extraction reads the result.
    if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose} message]} {
        utl::warn FLW 945 "eco: setup repair stopped: $message"
    }
    repair_timing -hold -hold_margin $hold_margin -verbose
    hold_delay_cells
    set changed {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]
            || [lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]
            || [lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    make_room $changed
    set locked [lmap name $locked {expr {[set inst [$block findInst $name]] ne "NULL" ? $inst : [continue]}}]
    foreach inst $locked {
        if {[dict exists $before [$inst getName]]
            && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]
            && [lindex [dict get $before [$inst getName]] 1] eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    set nets [touched_nets $before]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 931 "eco round $index: [expr {[llength [$block getInsts]] - [dict size $before]}] instances added, [llength $nets] nets to reroute"
    global_route -end_incremental -allow_congestion
    straight_guides
    detailed_route {*}$::all_args
    # Antenna repair on the detailed routes takes no ratio margin here: with
    # 30% it found 156 nets where the routes broke the rule on 12, and its
    # 621 diodes cost a long detailed route on top-11's database.
    set repairs 0
    while {[check_antennas] && $repairs < 3} {
        repair_antennas
        unmark_congested_guides
        straight_guides
        detailed_route {*}$::all_args
        incr repairs
    }
}

::eco::tighten_slew
::eco::distinct_net_names
::eco::port_net_names
# the routed database as the ECO found it, to restart from
write_db $::eco::stem.round0.odb
::eco::extract
lassign [::eco::worst] setup hold slews caps
utl::info FLW 930 "eco: routed worst setup $setup ns, hold $hold ns, $slews slew and $caps capacitance violations"
# a database that already holds an idle tree buffer gets a round for it
set idle [llength [::eco::idle_tree_buffers]]
for {set index 1} {$index <= max($::eco::rounds, $idle ? 1 : 0)} {incr index} {
    set skewed [::eco::port_skew_repair 0]
    incr skewed [::eco::sram_clocks 0]
    if {$setup >= $::eco::setup_trigger && $hold >= $::eco::hold_trigger && $slews == 0 && $caps == 0 && !$idle
        && $skewed == 0} {
        break
    }
    set idle 0
    ::eco::round $index
    # each round's routed database stays, to restart from
    write_db $::eco::stem.round$index.odb
    ::eco::extract
    lassign [::eco::worst] setup hold slews caps
    utl::info FLW 932 "eco round $index: worst setup $setup ns, hold $hold ns, $slews slew and $caps capacitance violations"
}
# the port registers and SRAM clock pins as the last round left them
set skewed [::eco::port_skew_repair 0]
set srams [::eco::sram_clocks 0]
if {$setup < $::eco::setup_trigger || $hold < $::eco::hold_trigger || $slews > 0 || $caps > 0 || $skewed > 0} {
    utl::warn FLW 933 "eco: setup $setup ns, hold $hold ns, $slews slew and $caps capacitance violations and $skewed port registers off the mean remain after $::eco::rounds rounds"
}
if {$srams > 0} {
    utl::warn FLW 966 "eco: $srams SRAM clock pins remain outside the flip-flops' arrivals"
}
