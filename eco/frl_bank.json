{
  "top": "frl_bank",
  "files": [
    "build/eco/src/rtl/frl_bank.sv",
    "build/eco/src/rtl/frl_bank_arbiter.sv",
    "build/eco/src/rtl/frl_bank_lane.sv",
    "build/eco/src/rtl/frl_bank_registers.sv",
    "build/eco/src/rtl/frl_tarpit_unit.sv",
    "build/eco/src/rtl/frl_slot_map.sv",
    "build/eco/src/rtl/frl_mem_bucket.sv",
    "build/eco/src/rtl/frl_mem_profile.sv",
    "build/eco/src/rtl/frl_mem_tarpit.sv",
    "build/eco/src/rtl/frl_clock_gate.sv",
    "build/eco/src/rtl/frl_reset_sync.sv",
    "build/eco/src/rtl/frl_ring_crossing.sv",
    "build/eco/src/rtl/frl_ring_node.sv",
    "build/eco/src/rtl/frl_sync.sv",
    "build/eco/src/rtl/frl_event_counter.sv"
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
      "build/eco/src/rtl/frl_top.sv",
      "build/eco/src/rtl/frl_top_registers.sv",
      "build/eco/src/rtl/frl_dispatch.sv",
      "build/eco/src/rtl/frl_merge.sv",
      "build/eco/src/rtl/frl_skid_register.sv",
      "build/eco/src/rtl/frl_verdict_queue.sv",
      "build/eco/src/rtl/frl_ack.sv",
      "build/eco/src/rtl/frl_ack_egress.sv",
      "build/eco/src/rtl/frl_ack_jobs.sv",
      "build/eco/src/rtl/frl_ack_lane.sv",
      "build/eco/src/rtl/frl_ack_registers.sv",
      "build/eco/src/rtl/frl_mem_header.sv",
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
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/model/frl_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/frl_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
