source $::env(FLOW_SCRIPTS)/channel_strangers.tcl
evict_channel_strangers
source $::env(FLOW_SCRIPTS)/gate_place.tcl

# The SRAM clock pins get a branch of their own after the register tree
# (sram_clock_branch.tcl), so the tree is built without them.
source $::env(FLOW_SCRIPTS)/clock_measure.tcl
source $::env(FLOW_SCRIPTS)/sram_clock_branch.tcl
detach_sram_clock_buffers

# first window stages ahead of the mean, given as latencies that the tree
# builder builds as skew
foreach {gate advance} $::env(WINDOW_CLOCK_ADVANCE) {
    set pins [gated_registers $gate]
    set_clock_latency -$advance [get_pins $pins]
    puts [format "%s: %d registers, %.2f ns ahead" $gate [llength $pins] $advance]
}
