{
  "top": "frl_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frl_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=sweep_wrap",
      "+test=tarpit_slots",
      "+test=ageing",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=backpressure",
      "+test=headers",
      "+test=ring_busy",
      "+test=mixed",
      "+test=corners"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frl_model.py",
  "macros": [
    "frl_bank",
    "frl_ack",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frl_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
