source $::env(COMMON_FLOW)/rehang.tcl

# clock root buffer beside the pin
# The tree builder puts the roots of the register and macro trees at their
# centroids, 434 and 1251 um from the clk pin, and the port's own driver then
# carried 0.39 pF of root wire (run top-5). A clkbuf_16 at the pin takes it.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_root_buffer]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm connect $root_net
}
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm X] connect $root_net
set pin [$clock_port getBBox]
set core [$block getCoreArea]
$root_buffer setLocation [$core xMin] [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$root_buffer getMaster] getHeight])}]
$root_buffer setPlacementStatus PLACED
global_connect

# clock trunk
# The tree builder puts the register tree's root at the centre of its sinks
# and leaves the wire from the root buffer at the clk pin to the router. In
# release 1.0 that wire ran 2,550 um below the lower left bank. The trunk
# below runs from the root buffer along the horizontal arm, at the pin's
# height, to a branch point in the middle of the cross. The register tree
# hangs there, and so does a branch to each side, which runs back along the
# arm to the channel between the lanes and the banks and splits there, up
# and down the channel to the lanes' clock pins. Each of its nets joins two
# points on one straight line, or sits at one point.
namespace eval ::trunk {}

proc ::trunk::point_at {path distance} {
    lassign $path x0 y0
    foreach {x1 y1} [lrange $path 2 end] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length} {
            set f [expr {$length > 0 ? double($distance) / $length : 0.0}]
            return [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
        }
        set distance [expr {$distance - $length}]
        lassign [list $x1 $y1] x0 y0
    }
    return [list $x0 $y0]
}

# A net never takes its driver's name. Sign-off's extraction writes a net's
# inner nodes as NET:INDEX, and where an instance bears the net's name the
# reader takes them for that instance's pins: in run top-34 the 13 trunk
# nets were left without their parasitics ("no or partial parasitics"),
# and the ECO's extraction read them the same way.
proc ::trunk::buffer {name input x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::trunk::master]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $output
}

# buffers at equal steps along a path of points, the first at the path's
# start when from is 0, each driving the next; returns the last one's net
proc ::trunk::chain {name input path from} {
    set length 0
    lassign $path x0 y0
    foreach {x1 y1} [lrange $path 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        lassign [list $x1 $y1] x0 y0
    }
    set steps [expr {max(1, int(ceil(double($length) / $::trunk::span)))}]
    set net $input
    for {set step $from} {$step <= $steps} {incr step} {
        lassign [point_at $path [expr {$length * $step / $steps}]] x y
        set net [buffer ${name}_$step $net $x $y]
    }
    puts [format "trunk: %s, %d buffers over %.0f um" $name [expr {$steps - $from + 1}] \
        [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return $net
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk::master sky130_fd_sc_hd__clkbuf_16
set ::trunk::span [expr {$::env(CLOCK_TRUNK_SPAN) * $dbu}]

# branch point: the middle of the cross between the four banks
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set cross_x0 [$die xMin]
set cross_x1 [$die xMax]
set cross_y0 [$die yMin]
set cross_y1 [$die yMax]
set banks {}
foreach inst [$block getInsts] {
    if {![string match sky130_sram_1kbyte_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $middle_x} {
        set cross_x0 [expr {max($cross_x0, [$box xMax])}]
    } else {
        set cross_x1 [expr {min($cross_x1, [$box xMin])}]
    }
    if {[$box yMax] < $middle_y} {
        set cross_y0 [expr {max($cross_y0, [$box yMax])}]
    } else {
        set cross_y1 [expr {min($cross_y1, [$box yMin])}]
    }
    lappend banks $inst
}
set root_buffer [$block findInst clk_root_buffer]
set root_box [$root_buffer getBBox]
set trunk_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
if {[llength $banks] != 4 || $trunk_y <= $cross_y0 || $trunk_y >= $cross_y1} {
    utl::error FLW 960 "trunk: the clk pin does not face the horizontal arm"
}
set branch_x [expr {($cross_x0 + $cross_x1) / 2}]

# root to the branch point
set root_net [$block findNet clk_root]
set roots {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend roots $iterm
    $iterm disconnect
}
set branch_net [::trunk::chain clk_trunk $root_net [list [$root_box xMax] $trunk_y $branch_x $trunk_y] 1]
set register_net [::trunk::buffer clk_registers $branch_net $branch_x $trunk_y]
foreach iterm $roots {
    $iterm connect $register_net
}
set roots [list [[$block findInst clk_registers] findITerm A]]

# lane branches
set side_heads {}
foreach side {west east} {
    set lanes {}
    foreach entry $::lane_clock_pins {
        lassign $entry inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($x < $branch_x) == ($side eq "west")} {
            lappend lanes [list $iterm $x [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $lanes] == 0} continue

    # the channel's centre line, between the lanes' edge and the banks' edge
    set lane_edge [lindex $lanes 0 1]
    set bank_edge {}
    foreach bank $banks {
        set box [$bank getBBox]
        lappend bank_edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    }
    set bank_edge [expr {$side eq "west" ? [tcl::mathfunc::min {*}$bank_edge] : [tcl::mathfunc::max {*}$bank_edge]}]
    set channel_x [expr {($lane_edge + $bank_edge) / 2}]

    set side_net [::trunk::chain clk_$side $branch_net [list $branch_x $trunk_y $channel_x $trunk_y] 0]
    lappend side_heads [[$block findInst clk_${side}_0] findITerm A]
    foreach lane $lanes {
        lassign $lane iterm x y
        set lane_net [::trunk::chain clk_[[$iterm getInst] getName] $side_net \
            [list $channel_x $trunk_y $channel_x $y] 0]
        $iterm connect $lane_net
    }
}
global_connect

# registers on branch nets
# A register that the tree builder left on a branch net is clocked a level
# or more before its neighbours on leaves: in trial g7 the earliest four
# registers were such, 0.3 to 0.6 ns before the median. Each moves to the
# nearest leaf of its own gate within 150 um.
::rehang::registers 0 150

# gated branches
# Each clock gate hangs from a leaf of the tree, so the registers behind it
# are clocked a gate and its own tree later than the free registers, or
# earlier where its tree is shallow. A gate whose registers come more than
# 0.1 ns early at ss gets clkbuf_8 stages in front of its clock pin, beside
# it, until they come level. This runs again once the leaves are sized.
proc ::trunk::domain_means {} {
    set sums {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match sky130_fd_sc_hd__* [get_name [[$pin instance] cell]]]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set domain [::rehang::domain [[$inst findITerm CLK] getNet]]
        set arrival [get_property $pin arrival_max_rise]
        if {[dict exists $sums $domain]} {
            lassign [dict get $sums $domain] sum count
            dict set sums $domain [list [expr {$sum + $arrival}] [expr {$count + 1}]]
        } else {
            dict set sums $domain [list $arrival 1]
        }
    }
    set means {}
    dict for {domain figures} $sums {
        lassign $figures sum count
        dict set means $domain [expr {$sum / $count}]
    }
    return $means
}

proc ::trunk::level_gates {pass} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set means [domain_means]
        if {![dict exists $means ""]} return
        set free [dict get $means ""]
        set added 0
        dict for {domain mean} $means {
            if {$domain eq "" || $mean >= $free - 0.1} continue
            set gate [$block findInst $domain]
            set clock [$gate findITerm CLK]
            set name [format "clk_gate_delay_%d_%d_%d" $pass $round $added]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect [$clock getNet]
            [$buffer findITerm X] connect $output
            $clock disconnect
            $clock connect $output
            lassign [$gate getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "gates: %s at %.3f ns against %.3f, one stage more" $domain $mean $free]
            incr added
        }
        if {$added == 0} return
    }
}

::trunk::level_gates 0

# leaf sizes
# The tree builder gives every leaf the same buffer, while its clusters hold
# from 2 to 33 registers and its branches differ in length. In trial w1 the
# leaf stage took 0.26 to 0.62 ns at ss. Each leaf buffer here takes the
# clock buffer or delay cell that brings its registers' mean arrival nearest
# the median over the leaves, within the slew their clock pins allow, and
# the pass repeats while the loads of the level above settle.
estimate_parasitics -placement
set leaf_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2}
# The leaves stay under the ECO's clock pin limit (150 ps at tt), less a
# margin for the routes that placement estimates leave out. At 0.25 ns, four
# leaves of top-34 reached 152 to 168 ps at tt after routing.
set leaf_slew [expr {$::env(ECO_CLOCK_PIN_SLEW) - $::env(CTS_LEAF_SLEW_MARGIN)}]
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sky130_fd_sc_hd__* [get_name [[$pin instance] cell]]]} continue
    set driver [lindex [get_pins -of_objects [$pin net] -filter "direction==output"] 0]
    set buffer [get_full_name [$driver instance]]
    if {![string match clkbuf_leaf_* $buffer]} continue
    dict lappend leaves $buffer $pin
}

proc ::trunk::leaf_figures {pins} {
    set sum 0.0
    set slew 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list [expr {$sum / [llength $pins]}] $slew]
}

for {set pass 0} {$pass < 4} {incr pass} {
    set means {}
    dict for {buffer pins} $leaves {
        lappend means [lindex [::trunk::leaf_figures $pins] 0]
    }
    set means [lsort -real $means]
    set target [lindex $means [expr {[llength $means] / 2}]]
    puts [format "leaves: %d, mean arrivals %.3f to %.3f ns at ss, target %.3f" [llength $means] \
        [lindex $means 0] [lindex $means end] $target]
    if {$pass == 3} break
    set changed 0
    dict for {buffer pins} $leaves {
        set inst [get_cells $buffer]
        set start [get_name [$inst liberty_cell]]
        set best $start
        set best_error 1e9
        foreach cell $leaf_cells {
            replace_cell $inst [lindex [get_lib_cells */$cell] 0]
            lassign [::trunk::leaf_figures $pins] mean slew
            if {$slew > $leaf_slew} continue
            set error [expr {abs($mean - $target)}]
            if {$error < $best_error - 0.005} {
                set best $cell
                set best_error $error
            }
        }
        replace_cell $inst [lindex [get_lib_cells */$best] 0]
        if {$best ne $start} {
            incr changed
        }
    }
    puts "leaves: $changed resized"
}

::trunk::level_gates 1

# balance
# A lane's registers are clocked its view's insertion delay after its pin.
# Stages go in at the branch point, ahead of the register tree or of both
# side branches, until the lanes' mean arrival at ss lies within 0.08 ns of
# the top registers' mean, or one more stage would pass it.
set lane_delay {}
foreach file $::env(SLOW_LIB_FILES) {
    if {![string match *dtof_lane* [file tail $file]]} continue
    set text [read [set channel [open $file]]]
    close $channel
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)"
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 961 "trunk: no ${kind}_clock_tree_path in $file"
        }
        lappend lane_delay $value
    }
}
if {[llength $lane_delay] != 2} {
    utl::error FLW 962 "trunk: no slow view of the lane among SLOW_LIB_FILES"
}
set lane_delay [expr {([lindex $lane_delay 0] + [lindex $lane_delay 1]) / 2}]

set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_name [[$pin instance] cell]]
    if {[string match *dlclkp* $cell] || [string match *clkbuf* $cell]} continue
    lappend register_pins $pin
}
set lane_pins [get_pins u_lane*/clk]

for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set sum 0.0
    foreach pin $register_pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set top_mean [expr {$sum / [llength $register_pins]}]
    set sum 0.0
    foreach pin $lane_pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise] + $lane_delay}]
    }
    set lane_mean [expr {$sum / [llength $lane_pins]}]
    set gap [expr {$lane_mean - $top_mean}]
    puts [format "trunk: top registers %.3f ns, lanes %.3f ns at ss" $top_mean $lane_mean]
    if {abs($gap) <= 0.08 || ($round > 0 && $gap * $last_gap < 0)} break
    set last_gap $gap
    if {$gap > 0} {
        set net [::trunk::buffer clk_register_delay_$round $branch_net $branch_x $trunk_y]
        foreach iterm $roots {
            $iterm disconnect
            $iterm connect $net
        }
        set roots [list [[$block findInst clk_register_delay_$round] findITerm A]]
    } else {
        set net [::trunk::buffer clk_lane_delay_$round $branch_net $branch_x $trunk_y]
        foreach iterm $side_heads {
            $iterm disconnect
            $iterm connect $net
        }
        set side_heads [list [[$block findInst clk_lane_delay_$round] findITerm A]]
    }
}
global_connect

# SRAM clock pins: each gets a buffer of its own beside it, driven from the
# net that feeds the nearest leaf buffer of the free clock, so it switches
# with the registers. Only the tree builder's leaves count: in top-37 a
# buffer two levels up that also drives a few registers put one SRAM clock
# pin 0.64 ns ahead of the earliest flip-flop.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[::rehang::domain [$output getNet]] ne ""} continue
    foreach load [[$output getNet] getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} {
            lappend leaves $inst
            break
        }
    }
}
if {[llength $leaves] == 0} {
    utl::error FLW 930 "no leaf clock buffer found for the SRAM clock pins"
}

set count 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set lx [expr {([$box xMin] + [$box xMax]) / 2}]
        set ly [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clkbuf_$count]
    set net [odb::dbNet_create $block sram_clk_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s from %s beside %s, %.0f um away" $inst_name $pin_name [$parent getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr count
}
global_connect


detailed_placement

source $::env(COMMON_FLOW)/post_cts.tcl
