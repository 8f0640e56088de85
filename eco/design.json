{
  "top": "atl",
  "files": [
    "build/eco/src/rtl/atl_sync.sv",
    "build/eco/src/rtl/atl_clock_gate.sv",
    "build/eco/src/rtl/atl_sram_512x64.sv",
    "build/eco/src/rtl/atl_reset_sync.sv",
    "build/eco/src/rtl/atl_free_map.sv",
    "build/eco/src/rtl/atl_span_queue.sv",
    "build/eco/src/rtl/atl_stepper.sv",
    "build/eco/src/rtl/atl_list.sv",
    "build/eco/src/rtl/atl_lane.sv",
    "build/eco/src/rtl/atl_intake.sv",
    "build/eco/src/rtl/atl_line_ctrl.sv",
    "build/eco/src/rtl/atl_merge.sv",
    "build/eco/src/rtl/atl_ring.sv",
    "build/eco/src/rtl/atl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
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
    "top": "atl_tb",
    "files": [
      "build/eco/src/model/atl_model_pkg.sv",
      "build/eco/src/tb/atl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=workload +cull=1",
      "+test=backpressure +seed=1",
      "+test=stores_full",
      "+test=extremes",
      "+test=early_frame",
      "+test=line_strobes",
      "+test=ring",
      "+test=core_reset,ring_reset,reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cull,cull_line"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/atl_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/atl/setup.tcl",
    "sdc": [
      "constraints/atl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
