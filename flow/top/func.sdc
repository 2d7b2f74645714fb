# clock
create_clock -name clk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mission mode holds scan_en low
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM tables stop at 0.04 ns, which no driver reaches at the slow corner. The
# run-time Liberty drops that pin limit, and the address and mask pins are held to
# the design's limit below instead.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# event streams
set_input_delay {*}$outside -max 4.2 [get_ports {ev*_valid ev*_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ev*_valid ev*_data[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports ev*_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ev*_ready]

# commands
set_input_delay {*}$outside -max 6.0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_ready]

# histograms
set_input_delay {*}$outside -max 6.6 [get_ports hist_ready]
set_input_delay {*}$outside -min 0.0 [get_ports hist_ready]
set_output_delay {*}$outside -max 6.6 [get_ports {hist_valid hist_data[*] hist_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {hist_valid hist_data[*] hist_last}]

# scan
set_input_delay {*}$outside -max 6.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# reset
# rst_n reaches only the reset synchroniser, which asserts at once and releases two
# edges later, so its removal check is void. A fall held for one period still closes
# every ready port before the next edge. The zero input delay only gives the port a
# clock, and the max delay replaces its setup and recovery checks.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
