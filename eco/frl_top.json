{
  "top": "frl_top",
  "files": [
    "build/eco/src/rtl/*.sv"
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
      "build/eco/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=spacing +cases=build/eco/src/tests/cases",
      "+test=sweep_wrap +cases=build/eco/src/tests/cases",
      "+test=tarpit_slots +cases=build/eco/src/tests/cases",
      "+test=ageing +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_ring +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=headers +cases=build/eco/src/tests/cases",
      "+test=ring_busy +cases=build/eco/src/tests/cases",
      "+test=mixed +cases=build/eco/src/tests/cases",
      "+test=corners +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/model/frl_model.py",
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
    "config": "eco/eco.mk",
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
