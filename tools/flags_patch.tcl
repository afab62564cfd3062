# gatesyn script for the logic of the release 1.1 ECO:
# gatesyn tools/flags_patch.tcl NETLIST REPORTS TECH_LEF BANNED RTL
lassign $argv netlist reports tech_lef banned source
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $tech_lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# the updated kit's banned cells stay out; flops become scan flops in the edit
set handle [open $banned]
set banned_cells [split [string trim [read $handle]]]
close $handle
set_dont_use [concat {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} $banned_cells]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top rag_flags_patch $source
create_clock -name clk -period 6.45 [get_ports {clk s6_clk}]
synthesize
write_netlist $netlist
report_cell_usage > $reports/patch_cells.txt
report_checks -path_count 5 > $reports/patch_paths.txt
