source [file join [file dirname [info script]] crossings.tcl]

# Nets that the repairs' incremental routing took through a macro, named
# before and after antenna repair (flow/top/crossings.tcl).
::report_macro_crossings

# A 30% margin on the ratio leaves room for the wires that detailed routing
# lengthens, since every later repair costs another detailed route. The
# diodes' incremental routing may keep a small remainder of overflow for
# detailed routing: after 1,611 diodes it stopped run top-8 (GRT-0232).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
::report_macro_crossings

# clock's upper nets on straight guides (flow/top/trunk_guides.tcl)
source [file join [file dirname [info script]] trunk_guides.tcl]
::trunk_guides::apply $::env(TRUNK_GUIDE_UM)
