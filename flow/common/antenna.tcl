# A 30% margin on the ratio leaves room for the wires that detailed routing
# lengthens, since every later repair costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
