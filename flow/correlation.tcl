# Worst slack of a final layout in one mode at each corner, on the flow's own
# extraction or on sign-off's, to set beside sign-off's figures for the same
# layout, with the worst endpoints.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CORRELATION_SPEF_DIR)]} {
    set source signoff
    foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
        read_spef -corner $corner $::env(CORRELATION_SPEF_DIR)/$name.spef
    }
} else {
    set source flow
    read_corner_spef $::env(RESULTS_DIR)/6_final.spef
}

# the extraction first, so that the port budgets take their register from it
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)

foreach corner $::env(CORNERS) {
    puts [format "$source %-6s %-5s setup %7.3f ns  hold %7.3f ns" [file rootname [file tail $::env(CORRELATION_SDC)]] \
        $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format summary
