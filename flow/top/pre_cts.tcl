source $::env(COMMON_FLOW)/padding.tcl

# The tree builder would put the SRAMs on the lanes' macro tree and clock them
# about a lane's insertion delay early. Their read data comes half a cycle
# after the edge, so their clock pins are taken off the tree here and joined
# to the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk0 clk1}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
