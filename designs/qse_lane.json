{
  "top": "qse_lane",
  "files": [
    "rtl/qse_lane.v",
    "rtl/qse_walker.v",
    "rtl/qse_exposure_update.v",
    "rtl/qse_booth_mul.v",
    "rtl/qse_prefix_adder.v",
    "rtl/qse_requote_sched.v",
    "rtl/qse_requote_pipe.v",
    "rtl/qse_quote_fifo.v",
    "rtl/qse_ring_node.v",
    "rtl/qse_ram_theo.v",
    "rtl/qse_rf_pos.v",
    "rtl/qse_rf_quote.v",
    "rtl/qse_ram_curve.v",
    "rtl/qse_ram_fee.v",
    "rtl/qse_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qse_tb",
    "files": [
      "rtl/qse_top.v",
      "rtl/qse_west_input.v",
      "rtl/qse_steering.v",
      "rtl/qse_strike_divider.v",
      "rtl/qse_class_acc.v",
      "rtl/qse_class_adder.v",
      "rtl/qse_broadcast.v",
      "rtl/qse_quote_merge.v",
      "rtl/qse_ring_head.v",
      "rtl/qse_ring_master.v",
      "rtl/qse_async_fifo.v",
      "rtl/qse_sync.v",
      "rtl/qse_reset_sync.v",
      "tb/qse_model.sv",
      "tb/qse_scoreboard.sv",
      "tb/qse_ring.sv",
      "tb/qse_ready_check.sv",
      "tb/qse_bench.sv",
      "tb/qse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=smoke",
      "+test=r1_busy",
      "+test=small_class",
      "+test=preempt",
      "+test=priority_overflow",
      "+test=lane_burst",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=refuse",
      "+test=ring_access",
      "+test=random",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/qse_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qse_lane.mk",
    "sdc": [
      "constraints/qse_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
