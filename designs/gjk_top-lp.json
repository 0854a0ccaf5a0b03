{
  "top": "gjk_top",
  "files": [
    "rtl/gjk_pkg.sv",
    "rtl/gjk_clock_gate.sv",
    "rtl/lp/gjk_bank_ram.sv",
    "rtl/lp/gjk_simplex_ram.sv",
    "rtl/gjk_support_lane.sv",
    "rtl/gjk_xbar.sv",
    "rtl/gjk_norm.sv",
    "rtl/gjk_divider.sv",
    "rtl/lp/gjk_johnson.sv",
    "rtl/gjk_thread_sched.sv",
    "rtl/lp/gjk_cluster.sv",
    "rtl/gjk_sync.sv",
    "rtl/gjk_reset_sync.sv",
    "rtl/gjk_round_robin.sv",
    "rtl/gjk_dispatch.sv",
    "rtl/gjk_hull_bcast.sv",
    "rtl/gjk_result_merge.sv",
    "rtl/gjk_ring_node.sv",
    "rtl/gjk_regs.sv",
    "rtl/gjk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "gjk_tb",
    "files": [
      "model/gjk_model_pkg.sv",
      "tb/gjk_tb_model_pkg.sv",
      "tb/gjk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ready +seed=3",
      "+test=reload +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_both +seed=7",
      "+test=ring,revision +seed=8",
      "+test=crossing +seed=9",
      "+test=workload +seed=10",
      "+test=clusters +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/gjk_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "gjk_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gjk_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
