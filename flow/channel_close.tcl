# A pin channel opens only at its west mouth, so a buffer in it that drives
# pins of another channel runs its wire out through one mouth and in through
# the other (1.3 mm for 0.3 mm of distance, and 4 ns of setup on the source
# ways' bit masks). Once the capture flops, the SRAM ties and the spare cells
# stand in the strips, the channels become an exclusive region that holds
# only them, so that the clock tree and every repair place their cells
# outside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round(max($::env(MACRO_CHANNEL), $::env(MACRO_CHANNEL_BACK_END)) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# channels between two SRAMs, as macros.tcl finds them
set channels {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lassign [list [$box yMin] -1] edge side
    } else {
        lassign [list [$box yMax] 1] edge side
    }
    set far [expr {$edge + $side * $reach}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMin] <= max($edge, $far) && [$other_box yMax] >= min($edge, $far)} {
            set low [expr {min($edge, $side < 0 ? [$other_box yMax] : [$other_box yMin])}]
            set high [expr {max($edge, $side < 0 ? [$other_box yMax] : [$other_box yMin])}]
            set west [expr {min([$box xMin], [$other_box xMin])}]
            dict set channels [list $west $low $high] 1
        }
    }
}

# cells that belong in a strip
proc in_strip {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                if {[string match sg13g2_tie* $master] || ([string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "D")} {
                    return 1
                }
            }
        }
    }
    return 0
}

set region [odb::dbRegion_create $block channels]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region channels]
set fixed 0
set moved 0
foreach span [dict keys $channels] {
    lassign $span west low high
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= $west || [$box yMax] <= $low || [$box yMin] >= $high} {
            continue
        }
        set inside [expr {[$box xMin] >= $west && [$box yMin] >= $low && [$box yMax] <= $high}]
        if {$inside && [in_strip $inst]} {
            $inst setPlacementStatus FIRM
            $group addInst $inst
            incr fixed
        } else {
            incr moved
        }
    }
    odb::dbBox_create $region $west $low [$core xMax] $high
}
puts "channels: [dict size $channels] closed, $fixed capture flops, ties and spare cells kept, $moved other cells moved out"
detailed_placement
