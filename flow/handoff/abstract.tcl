if {[catch {
    read_db $::env(HANDOFF_DB)
    source $::env(HANDOFF_ROOT)/flow/top/plan.tcl
    plan::read_die
    set block [ord::get_db_block]

    # The keep-out's routing blockages belong to the chip, which places the
    # PLL there, so they are taken out of this session before the abstract is
    # written. The database is not saved.
    lassign [plan::pll_blocked] x0 y0 x1 y1
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= [plan::dbu $x0] && [$box xMax] <= [plan::dbu $x1]
                && [$box yMin] >= [plan::dbu $y0] && [$box yMax] <= [plan::dbu $y1]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed == 0} {
        error "no routing blockage found over the PLL keep-out"
    }

    write_abstract_lef $::env(HANDOFF_LEF)

    # no obstruction on a routing layer in the keep-out and its halo, and none on any layer in the keep-out
    set tech [ord::get_db_tech]
    lassign [plan::pll_keepout] keep_x0 keep_y0 keep_x1 keep_y1
    set touch 0.005
    set channel [open $::env(HANDOFF_LEF)]
    set obstructions 0
    set layer ""
    set inside {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstructions 1
        } elseif {$obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> a b c d]} {
            set routing [expr {[[$tech findLayer $layer] getRoutingLevel] > 0}]
            if {$routing && $a < $x1 - $touch && $c > $x0 + $touch && $b < $y1 - $touch && $d > $y0 + $touch} {
                lappend inside "$layer $a $b $c $d"
            } elseif {$a < $keep_x1 - $touch && $c > $keep_x0 + $touch && $b < $keep_y1 - $touch
                    && $d > $keep_y0 + $touch} {
                lappend inside "$layer $a $b $c $d"
            }
        }
    }
    close $channel
    if {[llength $inside]} {
        error "[llength $inside] obstructions of the abstract lie over the PLL keep-out: [lrange $inside 0 4]"
    }
    puts [format "abstract: %d keep-out blockages left out, keep-out %.2f %.2f %.2f %.2f free" \
        $removed $keep_x0 $keep_y0 $keep_x1 $keep_y1]
} message]} {
    puts "abstract: $message"
    exit 1
}
puts "abstract: done"
