# Hold fix on the routed database, with the sign-off extraction. The
# platform's wire values give each via 2 ohm where the kit gives 20, so the
# flow sees the long clock wires at about a third of the resistance that
# sign-off extracts, and a capture branch that the flow sees balanced can
# arrive 0.4 ns late at sign-off. This stage reads sign-off's parasitics,
# repairs hold where it misses, and routes only what changed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(HOLD_SPEF_SLOW)
read_spef -corner fast $::env(HOLD_SPEF_FAST)
set_dont_use [concat $::env(DONT_USE_CELLS) [env_var_or_empty HOLD_DONT_USE]]

report_worst_slack -min
report_worst_slack -max
report_tns -min

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -sequence unbuffer,buffer
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/hold_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(HOLD_OUT_ODB)
