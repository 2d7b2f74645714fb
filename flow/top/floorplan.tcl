source [file join [file dirname [info script]] plan.tcl]
source $::env(COMMON_FLOW)/scan.tcl

# scan flops
scan_replace_flops


lassign [plan::size_die] die_x0 die_y0 die_x1 die_y1
set ::env(DIE_AREA) $plan::die
set ::env(CORE_AREA) $plan::core
puts "plan: die [format %.2f $die_x1] x [format %.2f $die_y1] um, aspect [format %.4f [expr {$die_x1 / $die_y1}]]"

# room left for the top's own cells
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[plan::microns [$master getWidth]] * [plan::microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set halo [expr {2 * $plan::macro_halo}]
        set macro_area [expr {$macro_area + ([plan::microns [$master getWidth]] + $halo) \
            * ([plan::microns [$master getHeight]] + $halo)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $plan::core core_x0 core_y0 core_x1 core_y1
lassign [plan::pll_blocked] pll_x0 pll_y0 pll_x1 pll_y1
set pll_area [expr {($pll_x1 - $pll_x0) * ($pll_y1 - $core_y0)}]
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area - $pll_area}]
set density [expr {$cell_area / $free_area}]
puts [format "plan: top cells %.0f um2 in %.0f um2 left of the core, density %.3f" $cell_area $free_area $density]
if {$density > $plan::top_density} {
    error "plan: the top logic needs more than a density of $plan::top_density, so the die must grow"
}
