--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "rag_guard",
   "files": [
-    "rtl/rag_clock_gate.v",
-    "rtl/rag_sync.v",
-    "rtl/rag_reset_sync.v",
-    "rtl/rag_sram_sp256x64.v",
-    "rtl/rag_sram_tp256x32.v",
-    "rtl/rag_sram_sp64x64.v",
-    "rtl/rag_apb.v",
-    "rtl/rag_config.v",
-    "rtl/rag_ingress.v",
-    "rtl/rag_walker.v",
-    "rtl/rag_classify.v",
-    "rtl/rag_optwalk.v",
-    "rtl/rag_optslot.v",
-    "rtl/rag_srctable.v",
-    "rtl/rag_pfxtable.v",
-    "rtl/rag_policy.v",
-    "rtl/rag_fragtrack.v",
-    "rtl/rag_pending.v",
-    "rtl/rag_counters.v",
-    "rtl/rag_guard.v"
+    "build/monitor/src/rtl/rag_clock_gate.v",
+    "build/monitor/src/rtl/rag_sync.v",
+    "build/monitor/src/rtl/rag_reset_sync.v",
+    "build/monitor/src/rtl/rag_sram_sp256x64.v",
+    "build/monitor/src/rtl/rag_sram_tp256x32.v",
+    "build/monitor/src/rtl/rag_sram_sp64x64.v",
+    "build/monitor/src/rtl/rag_apb.v",
+    "build/monitor/src/rtl/rag_config.v",
+    "build/monitor/src/rtl/rag_ingress.v",
+    "build/monitor/src/rtl/rag_walker.v",
+    "build/monitor/src/rtl/rag_classify.v",
+    "build/monitor/src/rtl/rag_optwalk.v",
+    "build/monitor/src/rtl/rag_optslot.v",
+    "build/monitor/src/rtl/rag_srctable.v",
+    "build/monitor/src/rtl/rag_pfxtable.v",
+    "build/monitor/src/rtl/rag_policy.v",
+    "build/monitor/src/rtl/rag_fragtrack.v",
+    "build/monitor/src/rtl/rag_pending.v",
+    "build/monitor/src/rtl/rag_counters.v",
+    "build/monitor/src/rtl/rag_guard.v"
   ],
   "inc": [],
   "clocks": [
@@ -50,33 +50,33 @@
   "bench": {
     "top": "rag_guard_tb",
     "files": [
-      "model/rag_model.sv",
-      "tb/rag_packet_pkg.sv",
-      "tb/rag_bench_if.sv",
-      "tb/rag_bench_pkg.sv",
-      "tb/rag_guard_tests.sv",
-      "tb/rag_guard_tb.sv"
+      "build/monitor/src/model/rag_model.sv",
+      "build/monitor/src/tb/rag_packet_pkg.sv",
+      "build/monitor/src/tb/rag_bench_if.sv",
+      "build/monitor/src/tb/rag_bench_pkg.sv",
+      "build/monitor/src/tb/rag_guard_tests.sv",
+      "build/monitor/src/tb/rag_guard_tb.sv"
     ],
     "inc": [],
     "data": [],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=ra_policy,raflags",
+      "+test=ra_policy,raflags,monitor_verdicts",
       "+test=dhcp",
       "+test=chains",
       "+test=options",
-      "+test=fragments",
+      "+test=fragments,monitor_records",
       "+test=pending",
-      "+test=tables,raflags_tables",
-      "+test=counters,raflags_workload",
-      "+test=core_reset",
-      "+test=apb_reset",
-      "+test=random,raflags_random +seed=7"
+      "+test=tables,raflags_tables,monitor_ctrl",
+      "+test=counters,raflags_workload,monitor_workload",
+      "+test=core_reset,monitor_core_reset",
+      "+test=apb_reset,monitor_apb_reset",
+      "+test=random,raflags_random,monitor_random +seed=7"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/rag_model.sv",
+  "model": "build/monitor/src/model/rag_model.sv",
   "macros": [
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
