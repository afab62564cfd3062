# Setup repair of a routed database on the sign-off extraction, then hold
# where the repair took it. Only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SETUP_ODB)
source $::env(LAYER_PARASITICS_FILE)

# extraction before the constraints, which take the port budgets from it
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SETUP_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(SETUP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc summary {stage} {
    set block [ord::get_db_block]
    set cells 0
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set units [$block getDbUnitsPerMicron]
    puts [format "%s: setup %.3f ns, tns %.3f ns, %d failing ends; hold %.3f ns, %d failing ends; %d cells, %.0f um2" \
        $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::endpoint_violation_count min] $cells [expr {double($area) / $units / $units}]]
}

summary before

# failing ends by start and end register, bit indices dropped
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set names {}
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        lappend names [regsub {\[[0-9]+\]$} [regsub {\$_.*$} [get_full_name $point] ""] ""]
    }
    set slack [get_property $path slack]
    if {[dict exists $failing $names]} {
        lassign [dict get $failing $names] count worst
        dict set failing $names [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set failing $names [list 1 $slack]
    }
}
dict for {names figures} $failing {
    puts [format "failing %4d worst %7.3f ns  %s -> %s" {*}$figures {*}$names]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set_opt_config {*}$::env(SETUP_OPT_CONFIG)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
summary "setup repaired"

# Upsized drivers can take hold margin from short paths at the fast corner.
repair_timing -hold -hold_margin $::env(SETUP_HOLD_MARGIN) -allow_setup_violations \
    {*}$::env(REPAIR_TIMING_ARGS) -sequence unbuffer,buffer
summary "hold repaired"

detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/setup_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(SETUP_OUT_ODB)
write_sdc $::env(SETUP_OUT_SDC)
