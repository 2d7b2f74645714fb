# Registers left on a branch of the clock tree.
# The tree builder can leave a register's clock pin on a branch net, the
# net that feeds leaf buffers, where the register stands far from the
# branch's driver. In run top-11 one such register stood 650 um from its
# driver and its clock pin reached 266 ps of transition at tt, against a
# limit of 150 ps, while its neighbours sat on a leaf buffer 24 um away.
# Each register whose clock pin is on a branch net and more than max_um
# from the net's driver is moved to the output net of the nearest leaf
# buffer of its own clock gate, if that lies within reach (max_um unless
# given), so it is clocked like its neighbours.
#
# A leaf buffer drives registers and no other clock buffer; a branch net
# drives at least one clock buffer. Returns the names of the moved
# registers. The tree must be built of buffers alone (no inverter drives
# a clock net), so that every net of it carries the clock's polarity.

namespace eval ::rehang {}

proc ::rehang::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::rehang::is_clock_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sky130_fd_sc_hd__clkbuf_* $name] || [string match sky130_fd_sc_hd__clkinv_* $name]
        || [string match sky130_fd_sc_hd__buf_* $name] || [string match sky130_fd_sc_hd__inv_* $name]}]
}

# the clock gate that a clock net descends from, or "" for the free clock;
# a register moves only between nets of one gate
proc ::rehang::domain {net} {
    set hops 0
    while {$net ne "NULL" && $hops < 64} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dlclkp* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
        incr hops
    }
    return ""
}

proc ::rehang::registers {max_um {reach ""}} {
    if {$reach eq ""} {
        set reach $max_um
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    set branches {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set registers {}
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "CORE" && [$master isSequential]} {
                # a clock gate is a branch of the tree, not a register
                if {![string match *dlclkp* [$master getName]]} {
                    lappend registers $iterm
                }
            } elseif {[is_clock_cell $inst]} {
                # clock buffers and the tree's dummy loads alike
                if {![string match clkload* [$inst getName]]} {
                    incr buffers
                }
            }
        }
        if {$driver eq "NULL" || ![is_clock_cell [$driver getInst]]} continue
        if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
            # a moved register must keep its clock's polarity
            utl::warn FLW 940 "rehang: [$net getName] is driven by an inverter, no register is moved"
            return {}
        }
        if {$buffers == 0 && [llength $registers] > 0} {
            lappend leaves [$driver getInst]
        } elseif {$buffers > 0 && [llength $registers] > 0} {
            lappend branches [list $net $driver $registers]
        }
    }
    set leaf_domains {}
    foreach leaf $leaves {
        lappend leaf_domains [domain [[$leaf findITerm X] getNet]]
    }
    set moved {}
    foreach branch $branches {
        lassign $branch net driver registers
        set net_domain [domain $net]
        lassign [center [$driver getInst]] dx dy
        foreach iterm $registers {
            set inst [$iterm getInst]
            lassign [center $inst] x y
            set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
            if {$distance <= $max_um} continue
            set best NULL
            set best_distance 1e18
            foreach leaf $leaves leaf_domain $leaf_domains {
                if {$leaf_domain ne $net_domain} continue
                lassign [center $leaf] lx ly
                set d [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
                if {$d < $best_distance} {
                    set best $leaf
                    set best_distance $d
                }
            }
            if {$best eq "NULL" || $best_distance > $reach} continue
            set leaf_net [[$best findITerm X] getNet]
            if {$leaf_net eq "NULL"} continue
            $iterm disconnect
            $iterm connect $leaf_net
            lappend moved [$inst getName]
            puts [format "rehang: %s from %s (%.0f um from its driver) to %s (%.0f um)" [$inst getName] \
                [$net getName] $distance [$leaf_net getName] $best_distance]
        }
    }
    puts "rehang: [llength $moved] registers moved from branch nets to leaf nets"
    return $moved
}
