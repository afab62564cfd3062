# Release 2.1 on release 2.0's spare cells. Each line names a spare cell,
# the function that it takes and the nets of its pins; an existing cell's
# pin that moves to a new net is listed with the cell that now drives it.
# A net is a new net named here, INSTANCE/PIN for the net on that pin in
# release 2.0, or a net of the layout alone (a reset tree leaf). Pins name
# the nets that synthesis made, which the layout's buffers may have renamed,
# so the same edits also build the reference netlist from the synthesized one.

# monitor register beside CTRL.enable; CTRL writes select it as they select enable
eco_net monitor_next spare_group58_mux2 X
eco_use spare_group58_flop0 "monitor register, CTRL bit 1" {
    D monitor_next
    RESET_B clknet_leaf_206__004860_
}
eco_use spare_group58_mux2 "monitor write select" {
    A0 u_apb.req_wdata[1]$_DFFE_PP_/Q
    A1 spare_group58_flop0/Q
    S _071080_/X
}

# CTRL read-back: the word 1 decode of enable's read term, with monitor, on bit 1
eco_net monitor_read_n spare_group58_nand2 Y
eco_net read_bit1_terms spare_group58_and2 X
eco_use spare_group58_nand2 "CTRL read of monitor, low active" {
    A _050131_/X
    B spare_group58_flop0/Q
}
eco_use spare_group58_and2 "joins the monitor read to bit 1's register terms" {
    A _050180_/Y
    B monitor_read_n
}
eco_move _050183_ A read_bit1_terms

# ID revision 2: bit 4 loses the word 0 term and bit 5 gains it
eco_net id_word_n spare_group58_inv0 Y
eco_net read_bit4_terms spare_group68_and2 X
eco_net read_bit5_terms spare_group46_and2 X
eco_use spare_group58_inv0 "ID word decode, inverted" {
    A _050268_/B1
}
eco_use spare_group68_and2 "clears ID bit 4" {
    A _050268_/X
    B id_word_n
}
eco_move _050273_ A read_bit4_terms
eco_use spare_group46_and2 "sets ID bit 5, low active term" {
    A _050310_/Y
    B id_word_n
}
eco_move _050314_ A read_bit5_terms

# monitor to the verdict region, about 1.7 mm, through two repeaters
eco_net monitor_far spare_group58_buf1 X
eco_net monitor_verdict spare_group66_buf1 X
eco_use spare_group58_buf1 "monitor repeater at the register" {
    A spare_group58_flop0/Q
}
eco_use spare_group66_buf1 "monitor repeater halfway" {
    A monitor_far
}

# verdict gate: a drop (bit 0) leaves as a pass while monitor is set
eco_net monitor_n spare_group70_inv0 Y
eco_net verdict_bit0_next spare_group70_and2 X
eco_use spare_group70_inv0 "monitor, inverted at the verdict" {
    A monitor_verdict
}
eco_use spare_group70_and2 "verdict gate on bit 0" {
    A s15_verdict[0]$_DFF_PP0_/Q
    B monitor_n
}
eco_move {out_verdict[0]$_DFF_PP0_} D verdict_bit0_next
