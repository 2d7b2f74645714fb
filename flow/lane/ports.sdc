# port environment
set_load 0.02 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every lane port is registered on both sides. Counted from the mean clock
# arrival, an input keeps 3.0 ns inside the lane and an output 4.0 ns, and the
# top takes the rest of the period in every placement.
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks clk] period]
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max [expr {$period - 3.0}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {$period - 4.0}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
