create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift mode holds scan_en high, so every flop takes SCD and the correlator
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
