# S6 window stage trunk
# At sign-off the registers of the S6 gate (u_classify.u_s6_gate) come 0.15 ns
# (fast) after those of S5, where the tree's estimate had them 0.05 ns apart:
# the trunk runs to the mouth of the table SRAM channels and back through
# three single-fanout buffers. With the drive-2 flip-flops and without the
# delay cells, 1,368 S5 to S6 ends then miss hold. Removing one of those
# buffers brings the S6 registers about 0.05 ns earlier and leaves 185 ends
# to the hold repair, where every drive-1 and delay-cell resize alone left
# over 900. The S6 to S7 paths keep their hold.
remove_buffers clkbuf_7_5_0_clk
