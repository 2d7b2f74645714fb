source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

# write_timing_model counts the clock port's driving cell into every arc, and
# the top drives the port itself, so the views are written without drivers.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# one view serves both modes, so scan_en is left free to keep the shift arcs
unset_case_analysis [get_ports scan_en]

if {[string match 6_* $::env(VIEW_STAGE)]} {
    set rules {slow max fast min typical nom}
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file \
        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    write_spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE)_$corner.spef
    read_spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE)_$corner.spef
} else {
    estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
