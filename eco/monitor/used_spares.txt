# Spare cells that release 2.1 uses, written by flow/monitor_eco.tcl from eco/monitor/edits.tcl
# (make monitor-route) and compared with eco/monitor/used_spares.txt at each build.
instance	group	x_um	y_um	cell	function	nets
spare_group58_flop0	spare_group58	895.20	2101.68	sg13g2_sdfrbpq_2	monitor register, CTRL bit 1	Q=spare_group58_flop0_q,CLK=clknet_leaf_180_clk,RESET_B=clknet_leaf_206__004860_,SCD=u_config.g_role[2].role[19],D=monitor_next,SCE=clknet_leaf_2462_scan_en
spare_group58_mux2	spare_group58	911.52	2109.24	sg13g2_mux2_1	monitor write select	A0=u_apb.req_wdata[1],A1=spare_group58_flop0_q,S=_033891_,X=monitor_next
spare_group58_nand2	spare_group58	895.20	2105.46	sg13g2_nand2_1	CTRL read of monitor, low active	Y=monitor_read_n,A=_012942_,B=spare_group58_flop0_q
spare_group58_and2	spare_group58	899.04	2105.46	sg13g2_and2_1	joins the monitor read to bit 1's register terms	A=_012991_,B=monitor_read_n,X=read_bit1_terms
spare_group58_inv0	spare_group58	920.64	2105.46	sg13g2_inv_2	ID word decode, inverted	Y=id_word_n,A=net38723
spare_group68_and2	spare_group68	1028.64	2071.44	sg13g2_and2_1	clears ID bit 4	A=_013079_,B=id_word_n,X=read_bit4_terms
spare_group46_and2	spare_group46	699.36	2105.46	sg13g2_and2_1	sets ID bit 5, low active term	A=_013121_,B=id_word_n,X=read_bit5_terms
spare_group58_buf1	spare_group58	920.16	2109.24	sg13g2_buf_4	monitor repeater at the register	X=monitor_far,A=spare_group58_flop0_q
spare_group66_buf1	spare_group66	1042.08	1421.28	sg13g2_buf_4	monitor repeater halfway	X=monitor_verdict,A=monitor_far
spare_group70_inv0	spare_group70	1336.32	842.94	sg13g2_inv_2	monitor, inverted at the verdict	Y=monitor_n,A=monitor_verdict
spare_group70_and2	spare_group70	1320.48	842.94	sg13g2_and2_1	verdict gate on bit 0	A=s15_verdict[0],B=monitor_n,X=verdict_bit0_next
# pins of other cells moved: instance pin old_net new_net
# _050183_ A _012991_ read_bit1_terms
# _050273_ A _013079_ read_bit4_terms
# _050314_ A _013121_ read_bit5_terms
# out_verdict[0]$_DFF_PP0_ D s15_verdict[0] verdict_bit0_next
