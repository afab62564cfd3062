# A closed pin channel carries the nets of its two SRAMs out through its
# west end, with about as many horizontal tracks there as those nets need.
# Placement and the repairs also put cells of other nets in the channel's pin
# strips, the free rows nearest to a path across the SRAM column, and each
# such cell brings its nets through the mouth as well: 212 of 656 nets at one
# mouth after the repairs on the global routes, and the route did not close.
# These cells are moved west of the mouth before each legalization.

source $::env(FLOW_SCRIPTS)/sram_channels.tcl

# closed channels as {west low high sram sram}, each pair once
proc closed_channels {} {
    set channels {}
    foreach entry [sram_channels [sram_macros]] {
        lassign $entry inst west low high partner
        if {$partner ne "" && [$inst getOrient] eq "MX"} {
            lappend channels [list $west $low $high $inst $partner]
        }
    }
    return $channels
}

proc channel_cell_inside {inst west low high} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$x > $west && $y > $low && $y < $high}
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

proc is_buffer_cell {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# A cell joins the channel's own cells where it drives one of them (the
# clock, scan enable and reset leaves, buffers in front of SRAM inputs), or
# where a buffer of them drives it (a capture flop behind a buffer on DOUT).
proc channel_cell_joins {inst member} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $member $peer]} {
                continue
            }
            if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                return 1
            }
            if {[$iterm isInputSignal] && [$other isOutputSignal] && [is_buffer_cell $peer]} {
                return 1
            }
        }
    }
    return 0
}

# Cells that belong in a channel: those on a net of its SRAMs (capture
# flops, ties, pin buffers), spare cells, and the tree and buffer cells that
# drive them.
proc evict_channel_strangers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set setback [expr {round($::env(CHANNEL_EVICT_SETBACK) * $dbu)}]
    set moved 0
    foreach channel [closed_channels] {
        lassign $channel west low high lower upper
        set inside {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} && [channel_cell_inside $inst $west $low $high]} {
                lappend inside $inst
            }
        }
        set member [dict create]
        foreach inst $inside {
            if {[string match spare_* [$inst getName]]} {
                dict set member $inst 1
                continue
            }
            foreach net [signal_nets $inst] {
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] in [list $lower $upper]} {
                        dict set member $inst 1
                    }
                }
            }
        }
        set grown 1
        while {$grown} {
            set grown 0
            foreach inst $inside {
                if {[dict exists $member $inst]} {
                    continue
                }
                if {[channel_cell_joins $inst $member]} {
                    dict set member $inst 1
                    set grown 1
                }
            }
        }
        foreach inst $inside {
            if {[dict exists $member $inst]} {
                continue
            }
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$west - $setback - [[$inst getMaster] getWidth]}] $y
            incr moved
        }
    }
    puts "channel strangers: $moved cells moved west of the channel mouths"
}
