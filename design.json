{
  "top": "dtof_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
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
    "sync": false
  },
  "bench": {
    "top": "dtof_tb",
    "files": [
      "tb/dtof_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "dtof_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
