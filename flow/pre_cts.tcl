source $::env(FLOW_SCRIPTS)/channel_strangers.tcl
evict_channel_strangers
source $::env(FLOW_SCRIPTS)/gate_place.tcl

# SRAM clock pins ahead of the registers: the read path from clock to DOUT
# takes most of the period, and the advance also covers most of the SRAM input
# hold. It is given as a latency on the pins, which the tree builder builds as
# skew and then removes.
source $::env(FLOW_SCRIPTS)/clock_measure.tcl
set_clock_latency -$::env(SRAM_CLOCK_ADVANCE) [sram_clock_pins]
puts "SRAM clock pins: [llength [sram_clock_pins]], $::env(SRAM_CLOCK_ADVANCE) ns ahead"

# first window stages ahead of the mean, built by the tree like the SRAM
# advance
foreach {gate advance} $::env(WINDOW_CLOCK_ADVANCE) {
    set pins [gated_registers $gate]
    set_clock_latency -$advance [get_pins $pins]
    puts [format "%s: %d registers, %.2f ns ahead" $gate [llength $pins] $advance]
}
