{
  "top": "rau_port",
  "files": [
    "rtl/rau_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lclk",
      "period_ns": 1.20482,
      "target_ns": 1.20482
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rau_tb",
    "files": [
      "rtl/top/*.sv",
      "sim/macros/*.v",
      "model/rau_model_pkg.sv",
      "tb/rau_tb_pkg.sv",
      "tb/rau_tb_lane.sv",
      "tb/rau_tb_hairpin.sv",
      "tb/rau_tb_egress.sv",
      "tb/rau_tb_regport.sv",
      "tb/rau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=low",
      "+test=errors",
      "+test=resets",
      "+test=rateswitch",
      "+test=backpressure",
      "+test=regport",
      "+test=ordering",
      "+test=one_context",
      "+test=hairpin_heavy"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rau_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rau_port/config.mk",
    "sdc": [
      "constraints/rau_port.sdc"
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
