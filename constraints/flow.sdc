# The layout flow's constraints: the functional mode, with scan_en left free
# so that shift paths get hold repair.
set mode func

# test_mode is 0 in operation and 1 only in shift mode, whose 40 ns clock
# leaves its paths ample room. Left free, its path through the core reset
# tree into the APB synchronizer counted from the clock's mean arrival against
# the one-period crossing bound and missed by 0.26 ns at 5.714 ns, a path that
# neither sign-off mode has.
set_case_analysis 0 [get_ports test_mode]

# the flow copies this file into its results, so the common file is found
# from the flow's scripts
source [file join $::env(FLOW_SCRIPTS) .. constraints rag_guard.sdc]
