# A strip spare flip-flop is clocked through a buffer beside it, whose input
# the tree builder hangs on a leaf at the channel's mouth. That leaf's wire
# across the channel and the buffer put the flip-flop up to 0.49 ns after the
# mean register arrival. A buffer whose flip-flop arrives later than
# SPARE_CLOCK_LATE after the mean on the placement's estimates moves up to
# the net that drives its leaf, one level a round, while that net has room
# for one more sink.
proc raise_strip_clock_buffers {} {
    set block [ord::get_db_block]
    set fanout_limit 8
    set late $::env(SPARE_CLOCK_LATE)
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match strip_clock_* [$inst getName]]} {
            lappend buffers $inst
        }
    }
    set moved 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set mean [mean_of [dict values [register_arrivals clk slow]]]
        set raised 0
        foreach buffer $buffers {
            set flop_clock [lindex [lsearch -all -inline -not [lmap iterm [[[$buffer findITerm X] getNet] getITerms] \
                {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""] 0]
            set time [clock_arrival [get_pins "[[$flop_clock getInst] getName]/CLK"] slow]
            if {$time eq "" || $time <= $mean + $late} {
                continue
            }
            set input [$buffer findITerm A]
            set leaf [$input getNet]
            set driver ""
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
                continue
            }
            set parent [[$driver findITerm A] getNet]
            if {$parent eq "NULL" || [llength [$parent getITerms]] - 1 >= $fanout_limit
                    || [$parent getBTerms] ne "" || [string match *inv* [[$driver getMaster] getName]]} {
                continue
            }
            $buffer setDoNotTouch 0
            $input disconnect
            $input connect $parent
            $buffer setDoNotTouch 1
            incr raised
            # a leaf left without a sink goes with its driver
            if {[llength [$leaf getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $leaf
            }
        }
        incr moved $raised
        if {!$raised} {
            break
        }
    }
    estimate_parasitics -placement
    set times {}
    foreach buffer $buffers {
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend times [clock_arrival [get_pins "[[$iterm getInst] getName]/CLK"] slow]
            }
        }
    }
    set mean [mean_of [dict values [register_arrivals clk slow]]]
    puts [format "strip spare clock buffers: %d moves up the tree, flip-flops %+.3f to %+.3f ns from the mean" \
        $moved [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}
