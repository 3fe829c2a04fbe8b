{
  "top": "rau_top",
  "files": [
    "rtl/rau_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk_a",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "cclk_b",
      "period_ns": 1.33334,
      "target_ns": 1.33334
    },
    {
      "port": "lclk0",
      "period_ns": 1.20482,
      "target_ns": 1.20482
    },
    {
      "port": "lclk1",
      "period_ns": 1.20482,
      "target_ns": 1.20482
    },
    {
      "port": "lclk2",
      "period_ns": 1.20482,
      "target_ns": 1.20482
    },
    {
      "port": "lclk3",
      "period_ns": 1.20482,
      "target_ns": 1.20482
    },
    {
      "port": "lclk4",
      "period_ns": 1.20482,
      "target_ns": 1.20482
    },
    {
      "port": "lclk5",
      "period_ns": 1.20482,
      "target_ns": 1.20482
    },
    {
      "port": "lclk6",
      "period_ns": 1.20482,
      "target_ns": 1.20482
    },
    {
      "port": "lclk7",
      "period_ns": 1.20482,
      "target_ns": 1.20482
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rau_tb",
    "files": [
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
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "rau_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rau_top/config.mk",
    "sdc": [
      "constraints/rau_top.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of DMA Data Stream Arbiter Based on bit-map Algorithm (Zhu and Hou)"
    ]
  }
}
