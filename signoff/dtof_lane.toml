include = "signoff/dtof_lane.limits.toml"
design = "designs/dtof_lane.json"

[files]
synth = "build/flow/lane/results/sky130hd/dtof_lane/base/1_2_yosys.v"
odb = "build/flow/lane/results/sky130hd/dtof_lane/base/6_final.odb"
gds = "build/flow/lane/results/sky130hd/dtof_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/shift.sdc"]

# the testbench runs the lane inside the whole design, with the top's SRAMs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# lane port budgets, the project's own: an input keeps 3.0 ns inside the lane
# and an output 4.0 ns, counted from the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 47.0]
output_ns = [0.0, 46.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches two chains after placement"

[[allow]]
what = "unread_input"
names = ["ev_data[0]"]
reason = "row-end words are not sent to a lane, so bit 0 of an event word is always 0"
