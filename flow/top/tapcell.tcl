source [file join [file dirname [info script]] plan.tcl]

# Rows stop at the PLL keep-out halo, so that no tap or filler lands in it.
plan::read_die
set block [ord::get_db_block]
lassign [plan::pll_blocked] x0 y0 x1 y1
set x0 [plan::dbu $x0]
set y0 [plan::dbu $y0]
set x1 [plan::dbu $x1]
set y1 [plan::dbu $y1]
set shortest [plan::dbu 14.0]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    incr cut
    set west_sites [expr {($x0 - $row_x0) / $step}]
    if {$west_sites * $step >= $shortest} {
        odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $step)) * $step}]
    set east_sites [expr {($row_x1 - $east_x) / $step}]
    if {$east_sites * $step >= $shortest} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
}
puts "plan: $cut rows cut at the PLL keep-out"

source $::env(COMMON_FLOW)/tapcell.tcl

# Plain channels carry wires only. Their row pieces and taps are removed, so
# that no cell can be placed there.
set removed 0
foreach channel [plan::plain_channels] {
    lassign $channel x0 y0 x1 y1
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            odb::dbInst_destroy $inst
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    puts [format "plan: plain channel %.2f %.2f %.2f %.2f" [plan::microns $x0] [plan::microns $y0] \
        [plan::microns $x1] [plan::microns $y1]]
}
puts "plan: $removed row pieces removed from the plain channels"
