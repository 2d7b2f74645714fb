source [file join [file dirname [info script]] crossings.tcl]

# Global routing again, whole, after the repairs. The first pass ends with
# no overflow, but the incremental routing of the repairs' buffers may keep
# overflow: in run top-32 the congestion report after the repairs listed
# 345 gcells over, 169 of them inside the banks, where no route can pass
# below met5 (flow/top/crossings.tcl).
# A second whole pass with the first pass's settings spreads the same nets
# over the channels again.
::report_macro_crossings
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# A 30% margin on the ratio leaves room for the wires that detailed routing
# lengthens, since every later repair costs another detailed route. The
# diodes' incremental routing may keep a small remainder of overflow for
# detailed routing: after 1,611 diodes it stopped run top-8 (GRT-0232).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
::report_macro_crossings
