# Every failing setup endpoint of a final layout at the slow corner in one
# mode, with its startpoint, written as a table for scripts/endpoint_groups.py.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_corner_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)

puts [format "setup %.3f ns, tns %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
set out [open $::env(ENDPOINT_TABLE) w]
puts $out "slack_ns\tstartpoint\tendpoint"
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%.3f\t%s\t%s" [get_property $path slack] $start $end]
}
close $out
puts "[llength $paths] failing endpoints"
