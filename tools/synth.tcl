# gatesyn script: gatesyn tools/synth.tcl NETLIST REPORTS SDC RTL...
set sources [lassign $argv netlist reports constraints]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_update $::env(SYNTH_KIT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count 8

# libraries, cells first so that they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# wires from the updated kit's process, not from the wire load model
read_lef -tech $kit_update/sg13g2_tech.lef
read_lef -library $kit_update/sg13g2_stdcell.lef
read_lef -library $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef -library $kit/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef -library $kit/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# scan flops are left to the scan swap in the layout, and the updated kit's
# banned cells are never used
set banned_file [open $kit_update/banned.txt]
set banned [split [string trim [read $banned_file]] \n]
close $banned_file
set_dont_use [concat {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2} $banned]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers stay one for one with the RTL, constant and equal ones too, and never hold the
# complement, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a build with every module kept, only for counts by module
if {[info exists ::env(SYNTH_BY_MODULE)]} {
    set_keep_hierarchy -all
}

read_rtl -top rag_guard {*}$sources
read_sdc -read_dir /opt/signoff -read_dir constraints $constraints

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $reports/stages
write_netlist $netlist
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_results > $reports/synth_results.txt
