proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# buffers and delay cells alike have one input A and one output X
proc is_buffer {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { lappend pins [$mterm getName] }
    }
    return [expr {[lsort $pins] eq {A X}}]
}

proc remove_if_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $inst }
    }
}

# scan_replace takes the twin with Q_N for enable flops, which is larger.
# Where Q_N is unused, put in the twin with Q alone.
proc drop_unused_qn {} {
    set block [ord::get_db_block]
    foreach inst [scan_flops] {
        set name [$inst getName]
        set master [$inst getMaster]
        set qn [$inst findITerm Q_N]
        if {$qn eq "NULL" || [$qn getNet] ne "NULL"} continue
        set single [[ord::get_db] findMaster [regsub {bp_(\d+)$} [$master getName] {tp_\1}]]
        if {$single eq "NULL"} continue
        set twin [odb::dbInst_create $block $single ${name}_single]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
        }
        odb::dbInst_destroy $inst
        $twin rename $name
    }
}

# Swap every flop for its scan twin. SCE joins scan_en, and SCD reads the
# flop's own Q until the chains are stitched, so no chain pulls on placement.
proc scan_replace_flops {} {
    scan_replace
    drop_unused_qn
    set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
    foreach flop [scan_flops] {
        [$flop findITerm SCE] connect $enable
        [$flop findITerm SCD] connect [output_net $flop Q]
    }
    utl::info FLW 901 "[llength [scan_flops]] scan flops"
}

# Give a scan port its own buffer beside the pin, as buffer_ports does for
# the others. It saw scan_in unread and scan_out tied low, and left them.
proc add_port_buffer {bterm net} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] ${name}_buffer]
    set inner [odb::dbNet_create $block ${name}_buffered]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect [$bterm getNet]
        [$buffer findITerm X] connect $inner
    } else {
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {[$core xMax] - $width}] [expr {max([$core yMin], [$pin yMin] - 1000)}]
    $buffer setPlacementStatus PLACED
    return $inner
}

# The net that reaches the first flop of a chain, behind the port buffer.
proc chain_head_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
        return [output_net [lindex $loads 0] X]
    }
    return [add_port_buffer $bterm $net]
}

# Connect the last flop of a chain to its port through the port buffer, and
# drop the tie cell that held the port low.
proc connect_chain_tail {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    set driver NULL
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [is_buffer $driver]} {
        set input [$driver findITerm A]
        set old [$input getNet]
        $input connect $net
    } else {
        add_port_buffer $bterm $net
    }
    if {$old ne "NULL" && $old ne $net} { remove_if_unloaded $old }
}

# Order the flops clock by clock, each in a serpentine of horizontal bands,
# and cut the order into balanced chains. A flop named in
# SCAN_CHAIN_END_EXCLUDE never ends a chain.
proc scan_stitch {count} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set core [$block getCoreArea]
    set band [expr {int(sqrt(3.0 * [$core dx] * [$core dy] / [llength $flops]))}]

    set groups {}
    foreach flop $flops {
        set clock [[[$flop findITerm CLK] getNet] getName]
        lassign [$flop getLocation] x y
        set row [expr {($y - [$core yMin]) / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend groups $clock [list $row $key $flop]
    }
    set order {}
    foreach clock [lsort [dict keys $groups]] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $clock]]] {
            lappend order [lindex $entry 2]
        }
    }

    set excluded [expr {[info exists ::env(SCAN_CHAIN_END_EXCLUDE)] ? $::env(SCAN_CHAIN_END_EXCLUDE) : {}}]
    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count - 1}]
        foreach pattern $excluded {
            if {[string match $pattern [[lindex $order $end] getName]]} {
                set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
            }
        }
        set net [chain_head_net "scan_in\[$chain\]"]
        foreach flop [lrange $order $start $end] {
            [$flop findITerm SCD] connect $net
            set net [output_net $flop Q]
        }
        connect_chain_tail "scan_out\[$chain\]" $net
        utl::info FLW 902 "scan chain $chain: [expr {$end - $start + 1}] flops"
        set start [expr {$end + 1}]
    }
}

# Follow each chain from scan_in through SCD and Q, and through buffers, to
# scan_out. Returns one list of flop names a chain, and "broken" where a
# chain forks, stops or ends on another port.
proc scan_chains {count} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while 1 {
            set next {}
            set ports {}
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets current]
                foreach bterm [$current getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
                }
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SCD"} {
                        lappend next $inst
                    } elseif {[is_buffer $inst]} {
                        lappend nets [[$inst findITerm X] getNet]
                    }
                }
            }
            if {[llength $next] == 0 && "scan_out\[$chain\]" in $ports} break
            if {[llength $next] != 1 || [llength $flops] > [llength [$block getInsts]]} {
                lappend flops broken
                break
            }
            lappend flops [[lindex $next 0] getName]
            set net [[[lindex $next 0] findITerm Q] getNet]
            if {$net eq "NULL"} {
                lappend flops broken
                break
            }
        }
        lappend chains $flops
    }
    return $chains
}
