kind = "block"
kit = "sky130hd"
cells = 28000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = "ev*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 2.0

[[goal]]
figure = "bench_events_per_kcycle"
min = 1000
