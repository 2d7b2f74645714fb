source [file join [file dirname [info script]] plan.tcl]

plan::read_die
set instances [plan::find_macros]
dict for {key spot} [plan::placements] {
    lassign $spot x y orient
    set inst [dict get $instances $key]
    $inst setOrient $orient
    $inst setLocation [plan::dbu $x] [plan::dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "plan: %-10s %-28s %-4s %9.3f %9.3f %9.3f %9.3f" $key [$inst getName] $orient \
        [plan::microns [$box xMin]] [plan::microns [$box yMin]] [plan::microns [$box xMax]] [plan::microns [$box yMax]]]
}

# PLL keep-out and its halo: no cells, no signal routing, no power grid
set block [ord::get_db_block]
lassign [plan::pll_blocked] x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block [plan::dbu $x0] [plan::dbu $y0] [plan::dbu $x1] [plan::dbu $y1]]
foreach layer {met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [plan::dbu $x0] [plan::dbu $y0] [plan::dbu $x1] [plan::dbu $y1]
}
puts [format "plan: PLL keep-out %.2f %.2f %.2f %.2f with halo" $x0 $y0 $x1 $y1]

