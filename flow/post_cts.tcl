# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
source $::env(FLOW_SCRIPTS)/clock_measure.tcl
source $::env(FLOW_SCRIPTS)/sram_clock_branch.tcl
build_sram_clock_branch
source $::env(FLOW_SCRIPTS)/spare_clock.tcl
raise_strip_clock_buffers

# SRAM inputs lose more hold than other ends between the global routes and
# the routed extraction (one data pin lost the whole 0.05 ns margin), so the
# flow raises their hold uncertainty. The stages after this one keep it in
# their constraints; sign-off reads the project's own.
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) [sram_clock_pins]
estimate_parasitics -placement

# skew and hold between the window stages, as the tree leaves them
report_window_stages

repair_timing_helper {*}[env_var_or_empty REPAIR_TIMING_ARGS]
evict_channel_strangers
detailed_placement
check_placement -verbose
