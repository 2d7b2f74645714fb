source $::env(COMMON_FLOW)/padding.tcl

# macro clock pins held off the tree
# The tree builder would put the SRAMs and the lanes on one macro tree and
# clock the SRAMs about a lane's insertion delay early. Their read data comes
# half a cycle after the edge, so their clock pins join the register tree
# after it is built. The lanes' clock pins join branches of the top's own
# trunk, which follow the channels (post_cts.tcl).
set ::sram_clock_pins {}
set ::lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[string match sky130_sram_* [$master getName]]} {
            if {[[$iterm getMTerm] getName] ni {clk0 clk1}} continue
            lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        } else {
            if {[[$iterm getMTerm] getName] ne "clk"} continue
            lappend ::lane_clock_pins [list [$inst getName] clk [$net getName]]
        }
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM and [llength $::lane_clock_pins] lane clock pins held off the tree"
