source $::env(TOP_FLOW)/func.sdc

# The flow times scan_en as data, so that the shift paths through SCD get
# hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
