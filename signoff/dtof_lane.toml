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
