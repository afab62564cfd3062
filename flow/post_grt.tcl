# Repairs on the global routes, in place of the flow's own
# (SKIP_INCREMENTAL_REPAIR): design rules, setup and hold, then the design
# rules once more, since a hold buffer can end up driving a long wire (one
# SRAM address pin saw 1.1 ns of slew).
source $::env(FLOW_SCRIPTS)/channel_strangers.tcl

proc repair_on_routes {step} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    eval $step
    evict_channel_strangers
    detailed_placement
    global_route -end_incremental
}

repair_on_routes repair_design_helper
repair_on_routes {repair_timing_helper {*}[env_var_or_empty REPAIR_TIMING_ARGS]}
repair_on_routes repair_design_helper

# The last design repair can leave weak drivers on the long nets to the SRAM
# channels (an inverter of drive 2 on 0.33 pF), so setup is repaired once more.
repair_on_routes {repair_timing_helper -setup}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
