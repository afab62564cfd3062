# the testbench runs of release 2.1: release 1.1's twelve, with the monitor
# tests added behind the tests of some of them, since a bench has at most
# twelve runs
+test=workload
+test=ra_policy,raflags,monitor_verdicts
+test=dhcp
+test=chains
+test=options
+test=fragments,monitor_records
+test=pending
+test=tables,raflags_tables,monitor_ctrl
+test=counters,raflags_workload,monitor_workload
+test=core_reset,monitor_core_reset
+test=apb_reset,monitor_apb_reset
+test=random,raflags_random,monitor_random +seed=7
