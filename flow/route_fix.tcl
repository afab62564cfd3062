# Antennas and fill of the bounded ECO route. The route's last violations
# stay as they are: routing again the nets named in them, or every net with
# a pin within 10 um of them, made them more (19 grew to over 170 and 300).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_ODB)
source $::env(FASTROUTE_TCL)

set report $::env(REPORTS_DIR)/route_fix_drc.rpt
source $::env(ECO_EDGE_KEEPOUT)
detailed_route -check_only -output_drc $report -verbose 1

# long nets routed again can break the antenna rules
if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -output_drc $report -droute_end_iter $::env(FIX_ROUNDS) -verbose 1
    check_antennas
}
foreach obstruction $::edge_keepouts {
    odb::dbObstruction_destroy $obstruction
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(FIX_OUT_ODB)
write_def $::env(FIX_OUT_DEF)
