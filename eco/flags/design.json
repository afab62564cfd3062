{
  "top": "rag_guard",
  "files": [
    "build/flags/src/rtl/rag_clock_gate.v",
    "build/flags/src/rtl/rag_sync.v",
    "build/flags/src/rtl/rag_reset_sync.v",
    "build/flags/src/rtl/rag_sram_sp256x64.v",
    "build/flags/src/rtl/rag_sram_tp256x32.v",
    "build/flags/src/rtl/rag_sram_sp64x64.v",
    "build/flags/src/rtl/rag_apb.v",
    "build/flags/src/rtl/rag_config.v",
    "build/flags/src/rtl/rag_ingress.v",
    "build/flags/src/rtl/rag_walker.v",
    "build/flags/src/rtl/rag_classify.v",
    "build/flags/src/rtl/rag_optwalk.v",
    "build/flags/src/rtl/rag_optslot.v",
    "build/flags/src/rtl/rag_srctable.v",
    "build/flags/src/rtl/rag_pfxtable.v",
    "build/flags/src/rtl/rag_policy.v",
    "build/flags/src/rtl/rag_fragtrack.v",
    "build/flags/src/rtl/rag_pending.v",
    "build/flags/src/rtl/rag_counters.v",
    "build/flags/src/rtl/rag_guard.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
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
      "build/flags/src/model/rag_model.sv",
      "build/flags/src/tb/rag_packet_pkg.sv",
      "build/flags/src/tb/rag_bench_if.sv",
      "build/flags/src/tb/rag_bench_pkg.sv",
      "build/flags/src/tb/rag_guard_tests.sv",
      "build/flags/src/tb/rag_guard_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ra_policy,raflags",
      "+test=dhcp",
      "+test=chains",
      "+test=options",
      "+test=fragments",
      "+test=pending",
      "+test=tables,raflags_tables",
      "+test=counters,raflags_workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random,raflags_random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/flags/src/model/rag_model.sv",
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
