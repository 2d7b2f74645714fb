proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Routed segments become edges between their end points, and vias join layers
# at one point. A branch may start in the middle of a segment, so segments are
# split at every point that lies on them.
proc wire_graph {net} {
    set graph [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $graph
    }
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    set segments {}
    set points [dict create]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        set point [$path cget -point]
        set from [list [$point getX] [$point getY]]
        dict set points $from 1
        while {[$walker getNextShape $shape]} {
            set point [$shape cget -point]
            set to [list [$point getX] [$point getY]]
            dict set points $to 1
            if {$to ne $from} {
                lappend segments [list $from $to]
            }
            set from $to
        }
    }
    foreach segment $segments {
        lassign $segment from to
        lassign $from x0 y0
        lassign $to x1 y1
        set stops [list $from $to]
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                lappend stops $point
            }
        }
        set axis [expr {$x0 == $x1 ? 1 : 0}]
        set stops [lsort -unique -integer -index $axis $stops]
        for {set i 1} {$i < [llength $stops]} {incr i} {
            set a [lindex $stops [expr {$i - 1}]]
            set b [lindex $stops $i]
            set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            dict lappend graph $a [list $b $length]
            dict lappend graph $b [list $a $length]
        }
    }
    return $graph
}

proc graph_length {graph} {
    set length 0
    dict for {node edges} $graph {
        foreach edge $edges {
            incr length [lindex $edge 1]
        }
    }
    return [um [expr {$length / 2}]]
}

# Pins join the pieces of routing that end on them, as a wide clock buffer pin
# can carry the route between two of its access points. Each pin is a node that
# every point on or next to its shapes reaches at no cost.
proc add_pin {graph name boxes} {
    set margin 100
    foreach node [dict keys $graph] {
        lassign $node x y
        foreach box $boxes {
            if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
                    && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
                dict lappend graph $node [list $name 0]
                dict lappend graph $name [list $node 0]
                break
            }
        }
    }
    return $graph
}

# length along the routing between two pins, shortest path over the segments
proc route_length {graph source target} {
    if {![dict exists $graph $source] || ![dict exists $graph $target]} {
        return 0.0
    }
    set done [dict create]
    set best [dict create $source 0]
    while {[dict size $best]} {
        set node ""
        set distance inf
        dict for {candidate d} $best {
            if {$d < $distance} {
                set distance $d
                set node $candidate
            }
        }
        if {$node eq $target} {
            return [um $distance]
        }
        dict unset best $node
        dict set done $node 1
        foreach edge [dict get $graph $node] {
            lassign $edge next length
            if {[dict exists $done $next]} continue
            set d [expr {$distance + $length}]
            if {![dict exists $best $next] || $d < [dict get $best $next]} {
                dict set best $next $d
            }
        }
    }
    return 0.0
}

if {[catch {
    read_db $::env(CLOCK_DB)
    set block [ord::get_db_block]
    set port [$block findBTerm $::env(CLOCK_PORT)]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no clock port $::env(CLOCK_PORT)"
    }

    # walk the clock network from the port
    # A buffer or inverter on the network is a tree cell and a latch-based gate
    # (dlclkp, sdlclkp) is a clock gate. The walk goes on through both and stops
    # at flip-flops and macro clock pins. Antenna diodes are passed over, and any
    # other cell on the network fails.
    set classes [open $::env(CLOCK_CLASSES) w]
    puts $classes "instance\tclass\tdepth\tcell"
    set queue [list [list [$port getNet] 0]]
    set seen [dict create]
    set nets 0
    set trunks {}
    set stray {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        incr nets
        set loads {}
        set trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            if {[string match *__diode* $cell]} continue
            lappend loads $iterm
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[$master isBlock]} {
                set class macro
                set trunk 1
            } elseif {[string match *lclkp* $cell]} {
                set class gate
                set trunk 1
            } elseif {[$master isSequential]} {
                set class register
            } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} $cell]} {
                set class tree
                if {[output_net $inst] ne "NULL"} {
                    set trunk 1
                }
            } else {
                set class other
                lappend stray [$inst getName]
            }
            puts $classes [join [list [$inst getName] $class [expr {$depth + 1}] $cell] \t]
            if {$class in {tree gate}} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$depth + 1}]]
                }
            }
        }

        # routed length against the reach of the farthest load
        if {$trunk} {
            set graph [wire_graph $net]
            set length [graph_length $graph]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lassign [$driver getAvgXY] ok x y
                set name [[$driver getInst] getName]
                set graph [add_pin $graph driver [list [$driver getBBox]]]
            } else {
                set boxes [[lindex [$port getBPins] 0] getBoxes]
                set box [lindex $boxes 0]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set name $::env(CLOCK_PORT)
                set graph [add_pin $graph driver $boxes]
            }
            set reach 0
            set farthest NULL
            foreach iterm $loads {
                lassign [$iterm getAvgXY] ok lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$distance > $reach} {
                    set reach $distance
                    set farthest $iterm
                }
            }
            set route 0.0
            set load none
            if {$farthest ne "NULL"} {
                set load "[[$farthest getInst] getName]/[[$farthest getMTerm] getName]"
                foreach iterm [$net getITerms] {
                    if {$iterm eq $driver} continue
                    set graph [add_pin $graph [expr {$iterm eq $farthest ? "load" : $iterm}] [list [$iterm getBBox]]]
                }
                set route [route_length $graph driver load]
            }
            lappend trunks [list [$net getName] $name [llength $loads] $length [um $reach] $route $load]
        }
    }
    close $classes
    puts "network: $nets nets, [dict size $seen] loads"
    if {[llength $stray]} {
        error "[llength $stray] cells of other kinds on the clock network, first [lrange $stray 0 4]"
    }
    foreach trunk $trunks {
        lassign $trunk net driver loads length reach route farthest
        puts [format "trunk %s %s %d %.1f %.1f %.1f %s" $net $driver $loads $length $reach $route $farthest]
    }
} message]} {
    puts "clock tree: $message"
    exit 1
}
puts "clock tree: done"
