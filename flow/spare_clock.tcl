# The flip-flop of a small spare group stands in a pocket deep in its SRAM
# channel, and the tree builder clustered it with registers at the channel's
# mouth: 0.98 ns late after routing in release 2.0, on a leaf wire across the
# channel. Each one joins instead a nearby ungated leaf that clocks only
# flip-flops, has room for one more sink and arrives nearest the mean register
# arrival, a wire of SPARE_CLOCK_REACH um at most counted as 0.05 ns a 100 um.
# One with no such leaf keeps the tree builder's.
proc rehang_strip_spare_flops {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(SPARE_CLOCK_REACH) * $dbu}]
    set fanout_limit 8
    set mean [mean_of [dict values [register_arrivals clk slow]]]

    # ungated leaves of the core clock that clock flip-flops alone
    set leaves {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_clk [$net getName]]} {
            continue
        }
        set sinks {}
        set times {}
        set plain 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
                set plain 0
                break
            }
            if {![string match spare_* [$inst getName]]} {
                lappend sinks {*}[$inst getLocation]
                lappend times [clock_arrival [get_pins [$inst getName]/CLK] slow]
            }
        }
        if {$plain && [llength $times]} {
            dict set leaves [$net getName] [list $net $sinks [mean_of $times]]
        }
    }

    set moved 0
    set kept 0
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_strip*_flop0 [$inst getName]]} {
            lappend flops $inst
        }
    }
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set pin [$flop findITerm CLK]
        set best ""
        set best_score 0.0
        dict for {name entry} $leaves {
            lassign $entry net sinks time
            if {[llength [$net getITerms]] - 1 >= $fanout_limit || $net eq [$pin getNet]} {
                continue
            }
            set nearest ""
            foreach {sink_x sink_y} $sinks {
                set distance [expr {hypot($x - $sink_x, $y - $sink_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $reach} {
                continue
            }
            set score [expr {abs($time - $mean) + 0.0005 * $nearest / $dbu}]
            if {$best eq "" || $score < $best_score} {
                set best $net
                set best_score $score
            }
        }
        if {$best eq ""} {
            incr kept
            continue
        }
        # a leaf driver left without a sink goes with its net
        set old [$pin getNet]
        $pin disconnect
        $pin connect $best
        incr moved
        if {[llength [$old getITerms]] == 1 && [string match clkbuf_leaf_* [[[lindex [$old getITerms] 0] getInst] getName]]} {
            dict unset leaves [$old getName]
            set driver [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
    puts "strip spare flip-flops: $moved moved to a nearby leaf, $kept kept on the tree builder's leaf"
}
