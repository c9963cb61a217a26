{
  "top": "hamal_lane",
  "files": [
    "build/eco/src/rtl/common/hamal_pkg.sv",
    "build/eco/src/rtl/common/hamal_[!p]*.sv",
    "build/eco/src/rtl/lane/*.sv"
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
      "build/eco/src/rtl/composer/*.sv",
      "build/eco/src/rtl/top/*.sv",
      "build/eco/src/tb/models/fakeram7_64x256.v",
      "build/eco/src/tb/models/fakeram_256x64.v",
      "build/eco/src/tb/hamal_sfm_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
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
      "+test=reset_core +then=delimiter",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=config"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/hamal_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hamal_lane/config.mk",
    "sdc": [
      "constraints/g1150/hamal_lane.func.sdc"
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
