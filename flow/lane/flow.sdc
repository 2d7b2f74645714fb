source $::env(LANE_FLOW)/func.sdc

# The flow times scan_en as data, so that the shift paths through SCD get
# hold repair. Sign-off holds it constant in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, and has a 50 ns shift
# cycle to settle, so its setup is checked over four periods.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# The ECO stage repairs slew to the SDC's limit, which is the library's own
# here.
set_max_transition 1.5 [current_design]

# Sign-off holds the register clock pins to 150 ps at tt, about 0.22 ns at
# ss. A leaf that the ECO stage had left at 0.22 ns reached 150.9 ps at tt,
# so the stage repairs to 0.21 ns.
set_max_transition -clock_path 0.21 [get_clocks clk]
