{
  "top": "rag_guard",
  "files": [
    "rtl/rag_clock_gate.v",
    "rtl/rag_sync.v",
    "rtl/rag_reset_sync.v",
    "rtl/rag_sram_sp256x64.v",
    "rtl/rag_sram_tp256x32.v",
    "rtl/rag_sram_sp64x64.v",
    "rtl/rag_apb.v",
    "rtl/rag_config.v",
    "rtl/rag_ingress.v",
    "rtl/rag_walker.v",
    "rtl/rag_classify.v",
    "rtl/rag_optwalk.v",
    "rtl/rag_optslot.v",
    "rtl/rag_srctable.v",
    "rtl/rag_pfxtable.v",
    "rtl/rag_policy.v",
    "rtl/rag_fragtrack.v",
    "rtl/rag_pending.v",
    "rtl/rag_counters.v",
    "rtl/rag_guard.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rag_guard_tb",
    "files": [
      "model/rag_model.sv",
      "tb/rag_packet_pkg.sv",
      "tb/rag_bench_if.sv",
      "tb/rag_bench_pkg.sv",
      "tb/rag_guard_tests.sv",
      "tb/rag_guard_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ra_policy,raflags,monitor_verdicts",
      "+test=dhcp",
      "+test=chains",
      "+test=options",
      "+test=fragments,monitor_records",
      "+test=pending",
      "+test=tables,raflags_tables,monitor_ctrl",
      "+test=counters,raflags_workload,monitor_workload",
      "+test=core_reset,monitor_core_reset",
      "+test=apb_reset,monitor_apb_reset",
      "+test=random,raflags_random,monitor_random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rag_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rag_guard.sdc"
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
