# Where the release 1.1 patch logic meets the kit-update ECO netlist.
# flags_inputs: port bit of the patch -> net of the netlist that it reads.
# flags_rewired: port bit of the patch -> flip-flop pin whose net becomes that
# port's input, the pin itself being moved to the patch's output port named
# beside it. flags_clocks: clock and reset ports -> a flip-flop whose clock
# tree, reset tree and scan enable the new flip-flops share.
set flags_inputs [dict create]

# S5 window bits: flags byte (ICMPv6 byte 5) and router lifetime (bytes 6 and
# 7) at each eight-byte position k, from window bit 1023 - 64 k down
for {set k 0} {$k < 16} {incr k} {
    set top [expr {1023 - 64 * $k}]
    dict set flags_inputs "s5_position\[$k\]" "u_walker.s5_position\[$k\]"
    dict set flags_inputs "s5_managed\[$k\]" "u_walker.s5_window\[[expr {$top - 40}]\]"
    dict set flags_inputs "s5_other\[$k\]" "u_walker.s5_window\[[expr {$top - 41}]\]"
    dict set flags_inputs "s5_preference_high\[$k\]" "u_walker.s5_window\[[expr {$top - 43}]\]"
    dict set flags_inputs "s5_preference_low\[$k\]" "u_walker.s5_window\[[expr {$top - 44}]\]"
    for {set bit 0} {$bit < 16} {incr bit} {
        dict set flags_inputs "s5_lifetime\[[expr {16 * $k + $bit}]\]" "u_walker.s5_window\[[expr {$top - 63 + $bit}]\]"
    }
}

# S6 classification, policy bits of the prefix row, S10 state
for {set bit 0} {$bit < 3} {incr bit} {
    dict set flags_inputs "s6_class\[$bit\]" "u_classify.s6_class\[$bit\]"
}
dict set flags_inputs s6_opt_cont u_classify.s6_opt_cont
for {set bit 0} {$bit < 4} {incr bit} {
    dict set flags_inputs "s8_policy\[$bit\]" "u_pfxtable.s8_pfx_row\[[expr {75 + $bit}]\]"
}
dict set flags_inputs s10_valid u_policy.s10_valid
dict set flags_inputs s10_drop u_policy.s10_drop
dict set flags_inputs s10_record u_policy.s10_record

# APB read data: the hold select of the core_rdata registers (1 keeps the
# register), the refuse flag's complement (the register that presets to 1
# holds it), the direction and the word address
dict set flags_inputs rdata_hold net35363

# The layout drives that select through a buffer of its own; the synthesized
# netlist gives its source.
set flags_synth_inputs [dict create rdata_hold _011497_]
dict set flags_inputs refuse_n _000002_
dict set flags_inputs req_write u_apb.req_write
for {set bit 2} {$bit < 16} {incr bit} {
    dict set flags_inputs "taken_addr\[$bit\]" "u_apb.taken_addr\[$bit\]"
}

# S11 verdict, reason, counter class and fragment record, and ID bit 4
set flags_rewired [dict create]
foreach {field width} {verdict 2 reason 4 class 2} {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set flags_rewired "c11_${field}\[$bit\]" \
            [list "u_policy.s11_${field}\[$bit\]\$_DFF_PP0_" D "c11_${field}_new\[$bit\]"]
    }
}
dict set flags_rewired c11_frag_record [list {u_policy.s11_frag_record$_DFF_PP0_} D c11_frag_record_new]
dict set flags_rewired core_rdata4 [list {u_apb.core_rdata[4]$_DFFE_PP_} D core_rdata4_new]

# the S6 flip-flops are on the gated clock of classification's S6 stage, the
# others on the free-running clock with the core reset, as the policy stages
set flags_clocks [dict create s6_clk {u_classify.s6_ra_bad_hdr$_DFF_P_} clk {u_policy.s7_malformed$_DFF_PP0_} \
    rst_n {u_policy.s7_malformed$_DFF_PP0_}]
