source $::env(TOP_FLOW)/func.sdc

# The flow times scan_en as data, so that the shift paths through SCD get
# hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en is held at 0 in mission mode and switches only in shift, where the
# shift mode times it at 20 MHz. Its setup paths at the functional clock into
# every scan enable are not real, and repair chained buffers to chase them.
set_false_path -setup -from [get_ports scan_en]
