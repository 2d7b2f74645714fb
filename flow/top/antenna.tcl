# A 30% margin on the ratio leaves room for the wires that detailed routing
# lengthens, since every later repair costs another detailed route. The
# diodes' incremental routing may keep a small remainder of overflow for
# detailed routing: after 1,611 diodes it stopped run top-8 (GRT-0232).
# Each incremental pass after the diodes iterated as long as the first pass
# on the same remainder of overflow, about 20 minutes a pass in top-10, so
# these passes get two rounds.
grt::set_congestion_iterations 2
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
