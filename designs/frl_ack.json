{
  "top": "frl_ack",
  "files": [
    "rtl/frl_ack.sv",
    "rtl/frl_ack_egress.sv",
    "rtl/frl_ack_jobs.sv",
    "rtl/frl_ack_lane.sv",
    "rtl/frl_ack_registers.sv",
    "rtl/frl_mem_header.sv",
    "rtl/frl_clock_gate.sv",
    "rtl/frl_reset_sync.sv",
    "rtl/frl_ring_crossing.sv",
    "rtl/frl_ring_node.sv",
    "rtl/frl_sync.sv",
    "rtl/frl_event_counter.sv"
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
      "rtl/frl_top.sv",
      "rtl/frl_top_registers.sv",
      "rtl/frl_dispatch.sv",
      "rtl/frl_merge.sv",
      "rtl/frl_skid_register.sv",
      "rtl/frl_verdict_queue.sv",
      "rtl/frl_bank.sv",
      "rtl/frl_bank_arbiter.sv",
      "rtl/frl_bank_lane.sv",
      "rtl/frl_bank_registers.sv",
      "rtl/frl_tarpit_unit.sv",
      "rtl/frl_slot_map.sv",
      "rtl/frl_mem_bucket.sv",
      "rtl/frl_mem_profile.sv",
      "rtl/frl_mem_tarpit.sv",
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
    ],
    "instance": "dut.u_ack"
  },
  "spec": "doc/plan.rst",
  "model": "model/frl_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frl_ack.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
