# Applies the ECO stage to a routed database outside the flow's detailed
# routing stage: loads 5_2_route.odb of RESULTS_DIR, sources eco.tcl with
# the same detailed routing options that the stage gives, and writes the
# result back to 5_2_route.odb. Run top-13 was made this way from top-11's
# routed database, with ECO_ROUNDS=1.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::all_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
source $::env(COMMON_FLOW)/eco.tcl
write_db $::env(RESULTS_DIR)/5_2_route.odb
