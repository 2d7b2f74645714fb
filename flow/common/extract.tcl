# Extraction for the ECO stage, in a session of its own: OpenRCX reorders
# the wires of the database that it extracts, and detailed routing then
# reads them as diagonal segments (DRT-1010). Reads EXTRACT_ODB and writes
# EXTRACT_STEM_slow.spef and EXTRACT_STEM_fast.spef with the sign-off rules
# of each corner.
read_db $::env(EXTRACT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rule} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rule.calibre
    write_spef $::env(EXTRACT_STEM)_$corner.spef
}
