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

# SRAM clock pins: each gets a buffer of its own beside it, driven from the
# net that feeds the nearest leaf buffer, so it switches with the registers
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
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

# Lanes' clock pins: a leaf buffer each
# The tree builder hangs the four lanes' clock pins on two leaf buffers,
# two lanes a buffer, and each such net ran about 1,780 um. With the antenna
# diodes that routing put on it (31 and 80), it reached 0.97 ns of
# transition at ss in run top-11, against the limit of 0.75 ns. Each lane
# beyond the first on such a net gets a copy of the leaf buffer beside the
# original, fed from the same net, so every lane keeps the same number of
# stages and about the same insertion delay.
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set lanes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] getType] eq "BLOCK"
                  && ![string match sky130_sram_* [[[$iterm getInst] getMaster] getName]]} {
            lappend lanes $iterm
        }
    }
    if {$driver eq "NULL" || [llength $lanes] < 2} continue
    set leaf [$driver getInst]
    set input [[$leaf findITerm A] getNet]
    foreach iterm [lrange $lanes 1 end] {
        set copy [odb::dbInst_create $block [$leaf getMaster] lane_clkbuf_$count]
        set copy_net [odb::dbNet_create $block lane_clk_$count]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
        lassign [$leaf getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName] to a copy of [$leaf getName]"
        incr count
    }
}
global_connect

source $::env(COMMON_FLOW)/rehang.tcl
::rehang::registers 150

detailed_placement

source $::env(COMMON_FLOW)/post_cts.tcl
