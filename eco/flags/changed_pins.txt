# Pins of existing cells that the release 1.1 ECO moves to another net: instance pin old_net new_net.
# Written by flow/flags_eco.tcl (make flags-route, as build/flags/edits.txt) and compared with each build.
u_policy.s11_verdict\[0\]$_DFF_PP0_ D _011112_ flags_eco_c11_verdict_new_0
u_policy.s11_verdict\[1\]$_DFF_PP0_ D _011113_ flags_eco_c11_verdict_new_1
u_policy.s11_reason\[0\]$_DFF_PP0_ D _013482_ flags_eco_c11_reason_new_0
u_policy.s11_reason\[1\]$_DFF_PP0_ D _013486_ flags_eco_c11_reason_new_1
u_policy.s11_reason\[2\]$_DFF_PP0_ D _013489_ flags_eco_c11_reason_new_2
u_policy.s11_reason\[3\]$_DFF_PP0_ D _013491_ flags_eco_c11_reason_new_3
u_policy.s11_class\[0\]$_DFF_PP0_ D _013403_ flags_eco_c11_class_new_0
u_policy.s11_class\[1\]$_DFF_PP0_ D _013404_ flags_eco_c11_class_new_1
u_policy.s11_frag_record$_DFF_PP0_ D _032919_ flags_eco_c11_frag_record_new
u_apb.core_rdata\[4\]$_DFFE_PP_ D _011499_ flags_eco_core_rdata4_new
_047512_ A u_apb.taken_addr\[12\] flags_eco_tap_0_net
u_config.age\[12\]$_DFFE_PP1P_ SCD u_apb.req_write flags_eco_tap_1_net
_047532_ A u_apb.taken_addr\[2\] flags_eco_tap_2_net
g_slot\[4\].u_optslot.s10_prefix_bad$_DFF_PP0_ SCD g_slot\[6\].u_optslot.s10_prefix_bad flags_eco_s8_ra_rank_0
g_slot\[5\].u_optslot.s9_check$_DFF_PP0_ SCD g_slot\[5\].u_optslot.s9_malformed flags_eco_s7_ra_rank_0
u_classify.s6_window\[949\]$_DFF_P_ SCD u_classify.s6_window\[631\] flags_eco_s6_ra_rank_0
u_optwalk.g_carry\[11\].g_prefix.s7_tail\[35\]$_DFF_P_ SCD u_classify.s6_window\[394\] flags_eco_s6_ra_rank_1
s13_resume\[3\]$_DFF_P_ SCD s13_resume\[5\] flags_eco_s10_raflags
u_policy.s7_port\[2\]$_DFF_P_ SCD g_slot\[2\].u_optslot.s10_malformed flags_eco_s9_raflags
g_slot\[0\].u_optslot.s9_prefix\[56\]$_DFF_P_ SCD u_classify.s6_src_key\[25\] flags_eco_s6_ra_managed
