{
  "top": "dtof_lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dtof_tb",
    "files": [
      "rtl/common/*.sv",
      "rtl/top/*.sv",
      "tb/dtof_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=one_lane",
      "+test=bin_pair",
      "+test=same_bin",
      "+test=calibration",
      "+test=range",
      "+test=saturation",
      "+test=hist_stall",
      "+test=dump",
      "+test=reset_burst",
      "+test=reset_min",
      "+test=reset_rows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dtof_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/lane/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
