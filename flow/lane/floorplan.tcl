source $::env(COMMON_FLOW)/scan.tcl

# scan flops
scan_replace_flops

# Size a square outline from the cell area with scan flops in, at the
# starting utilization, unless the configuration holds it. The side is a
# whole number of rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)
set side [expr {ceil((sqrt($cell_area / $utilization) + 2 * $margin) / $row_height) * $row_height}]
if {[info exists ::env(LANE_OUTLINE)]} {
    set side $::env(LANE_OUTLINE)
}
set core_side [expr {$side - 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $side $side]
set ::env(CORE_AREA) [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
unset ::env(CORE_UTILIZATION)
utl::info FLW 903 [format "cell area %.0f um2, outline %.2f um square, core %.2f um, utilization %.1f%%" \
    $cell_area $side $core_side [expr {100 * $cell_area / $core_side / $core_side}]]
