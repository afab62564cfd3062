# Slack of a saved stage, with the worst paths. Setup is worst at the slow
# corner and hold at the fast one, so the totals stand for those corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
if {[regexp {^[4-6]_} $::env(TIMING_STAGE)]} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

puts "setup"
report_wns -max -digits 3
report_tns -max -digits 3
puts "hold"
report_wns -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_clock_skew -setup -corner slow -digits 3
report_clock_skew -hold -corner fast -digits 3
