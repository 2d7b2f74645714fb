source [file join [file dirname [info script]] plan.tcl]

# Every address, mask, data and enable pin of an SRAM gets a buffer of its
# own, placed just outside the macro's halo at the pin, so that the pin
# sees a few microns of wire. Left to placement, the drivers stood up to
# 780 um away (270 um at the median), and the pins' transition at ss
# reached 0.74 ns on sign-off's parasitics (run top-28). The long wire
# moves to the buffer's input, where repair works to the design's limit
# as for any other net.
set block [ord::get_db_block]
set halo [plan::dbu $plan::macro_halo]
set sizes {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8}
set first_master [[ord::get_db] findMaster [lindex $sizes 0]]
if {$first_master eq "NULL"} {
    error "sram drivers: [lindex $sizes 0] is not loaded"
}

# a tie cell has no inputs, and its net never switches
proc is_tie {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { return 0 }
    }
    return 1
}

# the buffer's corner outside the macro edge nearest to the pin
proc beside_pin {macro_box pin_box master halo} {
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set sides [list \
        [list [expr {$x - [$macro_box xMin]}] west] \
        [list [expr {[$macro_box xMax] - $x}] east] \
        [list [expr {$y - [$macro_box yMin]}] south] \
        [list [expr {[$macro_box yMax] - $y}] north]]
    set side [lindex [lsort -integer -index 0 $sides] 0 1]
    switch $side {
        west  { return [list [expr {[$macro_box xMin] - $halo - $width}] [expr {$y - $height / 2}] $side] }
        east  { return [list [expr {[$macro_box xMax] + $halo}] [expr {$y - $height / 2}] $side] }
        south { return [list [expr {$x - $width / 2}] [expr {[$macro_box yMin] - $halo - $height}] $side] }
        north { return [list [expr {$x - $width / 2}] [expr {[$macro_box yMax] + $halo}] $side] }
    }
}

# one buffer a pin
set drivers {}
set sides {}
dict for {key sram} [plan::find_macros] {
    if {[string match u_lane* $key]} continue
    set macro_box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match clk* $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "sram drivers: $key pin $pin is unconnected"
        }
        set source NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set source [$other getInst] }
        }
        if {$source ne "NULL" && [is_tie $source]} continue

        set name [regsub -all {[^A-Za-z0-9]+} "${key}_${pin}" _]
        set name [string trimright $name _]
        set buffer [odb::dbInst_create $block $first_master "sram_driver_$name"]
        set pin_net [odb::dbNet_create $block "sram_driver_${name}_out"]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pin_net

        lassign [beside_pin $macro_box [$iterm getBBox] $first_master $halo] x y side
        $buffer setOrient R0
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list $buffer "[$sram getName]/$pin"]
        dict incr sides "$key $side"
    }
}
if {![llength $drivers]} {
    error "sram drivers: no SRAM input pin found"
}
dict for {where count} $sides {
    utl::info FLW 985 "sram drivers: $count beside $where"
}

# Size each buffer up until its pin's transition at ss is under 0.2 ns,
# half of the 0.40 ns that the pins are held to, because the pin access
# wiring and the routed input slew come on top of this estimate.
set target 0.2
estimate_parasitics -placement
foreach size [lrange $sizes 1 end] {
    set master [[ord::get_db] findMaster $size]
    set upsized 0
    foreach entry $drivers {
        lassign $entry buffer pin_name
        if {[get_property [get_pins $pin_name] slew_max] <= $target} continue
        $buffer swapMaster $master
        incr upsized
    }
    if {!$upsized} break
    estimate_parasitics -placement
}

# Only the wire from each buffer to its pin is marked do not touch. Marked
# buffers stopped repair after global routing (RSZ-3006), which must be
# free to buffer the long net in front of them, and global_connect skips
# them.
set worst 0.0
set worst_pin ""
foreach entry $drivers {
    lassign $entry buffer pin_name
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
    }
    [[$buffer findITerm X] getNet] setDoNotTouch 1
}
utl::info FLW 986 [format "sram drivers: %d buffers, worst pin transition at ss %.3f ns at %s" \
    [llength $drivers] $worst $worst_pin]
if {$worst > $target} {
    utl::warn FLW 987 "sram drivers: $worst_pin is over $target ns with the largest buffer"
}
