# Timing repair on the extraction of the routed wires. The global routes had
# foretold the slot compare paths up to 0.2 ns too well. The extraction here
# is nominal, while sign-off reads the slow corner with 12% more wire
# capacitance and the fast one with 12% less, worth up to 0.26 ns of setup on
# those paths, hence the setup margin. The hold margin was 0.05 ns, which
# padded about 1,200 ends that sign-off passes once the flow's wires carry the
# kit's via resistance; the hold fix on sign-off's extraction follows.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin 0.3 -hold_margin 0.02 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args $::env(REPAIR_TIMING_ARGS)
