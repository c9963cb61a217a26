{
  "top": "hamal_sfm",
  "files": [
    "rtl/common/hamal_pkg.sv",
    "rtl/common/hamal_[!p]*.sv",
    "rtl/lane/*.sv",
    "rtl/composer/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hamal_sfm_tb",
    "files": [
      "tb/hamal_sfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +fixed_stages=3",
      "+test=chain",
      "+test=rescan",
      "+test=abandon",
      "+test=backpressure",
      "+test=ring",
      "+test=slots",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=config"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/hamal_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "hamal_lane",
    "hamal_composer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hamal_sfm/config.mk",
    "sdc": [
      "constraints/g1150/hamal_sfm.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
