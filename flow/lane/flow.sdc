source $::env(LANE_FLOW)/func.sdc

# The flow times scan_en as data, so that the shift paths through SCD get
# hold repair. Sign-off holds it constant in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, and has a 50 ns shift
# cycle to settle, so its setup is checked over four periods.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
