{
  "top": "hamal_composer",
  "files": [
    "build/eco/src/rtl/common/hamal_pkg.sv",
    "build/eco/src/rtl/common/hamal_[!p]*.sv",
    "build/eco/src/rtl/composer/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "build/eco/src/rtl/lane/*.sv",
      "build/eco/src/rtl/top/*.sv",
      "build/eco/src/tb/hamal_sfm_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases-w6"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases-w6",
      "+test=latency +fixed_stages=3 +cases=build/eco/src/tests/cases-w6",
      "+test=chain +cases=build/eco/src/tests/cases-w6",
      "+test=rescan +cases=build/eco/src/tests/cases-w6",
      "+test=abandon +cases=build/eco/src/tests/cases-w6",
      "+test=backpressure +cases=build/eco/src/tests/cases-w6",
      "+test=ring +cases=build/eco/src/tests/cases-w6",
      "+test=slots +cases=build/eco/src/tests/cases-w6",
      "+test=reset_core +then=delimiter +cases=build/eco/src/tests/cases-w6",
      "+test=reset_ring +cases=build/eco/src/tests/cases-w6",
      "+test=reset_both +cases=build/eco/src/tests/cases-w6",
      "+test=config +cases=build/eco/src/tests/cases-w6"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_composer"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/hamal_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hamal_composer/config.mk",
    "sdc": [
      "constraints/hamal_composer.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "HAMAL_LANE_WALKERS": 6
  }
}
