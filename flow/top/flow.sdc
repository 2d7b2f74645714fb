source $::env(TOP_FLOW)/func.sdc

# The flow times scan_en as data, so that the shift paths through SCD get
# hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# Neither sign-off mode times scan_en, since each holds it constant. The
# Test section of the specification has it change at least one shift period
# (50 ns) before the next clock edge, so its setup to every SE and SCE pin is
# checked here over four periods.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
