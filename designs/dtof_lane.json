{
  "top": "dtof_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 12.0, "target_ns": 12.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dtof_tb",
    "files": ["rtl/common/*.sv", "rtl/top/*.sv", "tb/dtof_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dtof_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["flow/lane/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
