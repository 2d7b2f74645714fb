include = "signoff/dtof_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/top/results/sky130hd/dtof_top/base/1_2_yosys.v"
odb = "build/flow/top/results/sky130hd/dtof_top/base/6_final.odb"
gds = "build/flow/top/results/sky130hd/dtof_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "dtof_lane"
lef = "build/flow/lane/results/sky130hd/dtof_lane/base/dtof_lane.lef"
gds = "build/flow/lane/results/sky130hd/dtof_lane/base/6_final.gds"
lib = { slow = "build/views/dtof_lane_slow.lib", fast = "build/views/dtof_lane_fast.lib", typical = "build/views/dtof_lane_typical.lib" }
