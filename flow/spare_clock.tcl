# The flip-flop of a small spare group stands in a pocket deep in its SRAM
# channel, and the tree builder clustered it with registers at the channel's
# mouth: 0.98 ns late after routing in release 2.0, on a leaf wire across the
# channel. Each one joins instead the ungated leaf of the nearest register
# that has room for one more sink, which the tree has already balanced.
proc rehang_strip_spare_flops {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set fanout_limit 8

    # ungated leaves of the core clock, with their sinks' places
    set leaves {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_clk [$net getName]]} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
                lappend sinks {*}[[$iterm getInst] getLocation]
            }
        }
        dict set leaves [$net getName] [list $net $sinks]
    }

    set moved 0
    set farthest 0.0
    foreach flop [$block getInsts] {
        if {![string match spare_strip*_flop0 [$flop getName]]} {
            continue
        }
        lassign [$flop getLocation] x y
        set pin [$flop findITerm CLK]
        set best ""
        set best_distance 0.0
        dict for {name entry} $leaves {
            lassign $entry net sinks
            if {[llength [$net getITerms]] - 1 >= $fanout_limit || $net eq [$pin getNet]} {
                continue
            }
            foreach {sink_x sink_y} $sinks {
                set distance [expr {hypot($x - $sink_x, $y - $sink_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            utl::warn FLW 930 "no leaf with room for [$flop getName]"
            continue
        }
        set old [$pin getNet]
        $pin disconnect
        $pin connect $best
        set farthest [expr {max($farthest, $best_distance)}]
        incr moved

        # a leaf left without sinks goes with its driver
        if {[llength [$old getITerms]] == 1} {
            dict unset leaves [$old getName]
            set driver [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
    puts [format "strip spare flip-flops: %d moved to a neighbour's leaf, the farthest %.1f um from that leaf's nearest register" \
        $moved [expr {$farthest / $dbu}]]
}
