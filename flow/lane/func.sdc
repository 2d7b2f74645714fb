create_clock -name clk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mission mode holds scan_en low, so the scan multiplexers pass D and the
# correlator clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
