read_db $::env(RESULTS_DIR)/$::env(LEF_STAGE).odb

# Block every routing layer of the block over its core before the abstract is
# written. From a floorplan the layers are not occupied yet, and the top must
# never route below the block's top layer across it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
        odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
}

set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef.new

# The abstract carries no antenna data, so the top's repair would see no gate
# behind an input pin. Each input gets 0.06 um2, as the SRAM inputs do, which
# is below the gate of any port buffer and so errs towards more diodes.
set channel [open $lef.new r]
set lines [split [read $channel] \n]
close $channel
file delete $lef.new
set text {}
set inputs 0
foreach line $lines {
    lappend text $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend text "    ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}

# an unchanged abstract keeps its date, so the top does not restart
set same 0
if {[file exists $lef]} {
    set channel [open $lef r]
    set same [expr {[read $channel] eq [join $text \n]}]
    close $channel
}
if {!$same} {
    set channel [open $lef w]
    puts -nonewline $channel [join $text \n]
    close $channel
}
puts "abstract: ANTENNAGATEAREA on $inputs inputs"
if {$inputs == 0} {
    utl::error FLW 905 "abstract $lef has no input pins"
}
