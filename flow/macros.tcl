# Two columns of SRAMs against the east edge of the core: the tables from the
# north-east corner down, the back end from the south-east corner up. Every
# SRAM has its pins along its bottom edge, so R0 faces south and MX north.
# With MACRO_PAIRS at 1 the SRAMs stand in face-to-face pairs that share one
# channel, and the backs of neighbouring pairs stand MACRO_BACK_GAP apart.
# With 0 each SRAM faces the middle of the core over a channel of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set back_end_channels [lmap width $::env(MACRO_CHANNEL_BACK_END) {expr {round($width * $dbu)}}]
set back_gap [expr {round($::env(MACRO_BACK_GAP) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

proc find_macro {master name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$name\(\[./\\\\\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "expected one $master named $name, found [llength $found]: [lmap inst $found {$inst getName}]"
    }
    return [lindex $found 0]
}

set tables {}
foreach name {u_pfx_bank0 u_pfx_bank1 u_pfx_bank2 u_pfx_bank3 u_pfx_bank4
              u_src_way0 u_src_way1 u_src_way2 u_src_way3} {
    lappend tables [find_macro $::env(TABLE_MACRO) $name]
}
set back_end [list \
    [find_macro $::env(PENDING_MACRO) u_pend] \
    [find_macro $::env(COUNTER_MACRO) u_cnt] \
    [find_macro $::env(COUNTER_MACRO) u_frag_way1] \
    [find_macro $::env(COUNTER_MACRO) u_frag_way0]]

# Orientations and the gaps behind each SRAM of a column, in its order from
# the core edge. An SRAM that faces away from the edge has its channel behind
# it, and so does one whose next neighbour faces it. The column's channels
# take their widths from the list in order, the last one for the rest.
proc column_plan {macros inward outward channels back_gap} {
    set plan {}
    set count [llength $macros]
    for {set index 0} {$index < $count} {incr index} {
        set facing [expr {$::env(MACRO_PAIRS) && $index % 2 ? $outward : $inward}]
        lappend plan [list [lindex $macros $index] $facing]
    }
    set gaps {}
    set channel_index 0
    for {set index 0} {$index < $count} {incr index} {
        set facing [lindex $plan $index 1]
        set next [expr {$index + 1 < $count ? [lindex $plan [expr {$index + 1}] 1] : ""}]
        if {$facing eq $inward || $next eq $outward} {
            lappend gaps [lindex $channels [expr {min($channel_index, [llength $channels] - 1)}]]
            incr channel_index
        } elseif {$next eq ""} {
            lappend gaps 0
        } else {
            lappend gaps $back_gap
        }
    }
    list $plan $gaps
}
# height of a column, without the channel that its last SRAM may face
proc column_height {plan gaps} {
    set height 0
    foreach entry $plan gap [lreplace $gaps end end 0] {
        set height [expr {$height + [[[lindex $entry 0] getMaster] getHeight] + $gap}]
    }
    return $height
}

lassign [column_plan $tables R0 MX $channel $back_gap] table_plan table_gaps
lassign [column_plan $back_end MX R0 $back_end_channels $back_gap] back_end_plan back_end_gaps

# height check: both columns and room for the verdict logic between them
set table_height [column_height $table_plan $table_gaps]
set back_end_height [column_height $back_end_plan $back_end_gaps]
set between [expr {[$core dy] - $table_height - $back_end_height}]
puts [format "macros: table column %.1f um, back-end column %.1f um, %.1f um between, core %.1f um" \
    [expr {double($table_height) / $dbu}] [expr {double($back_end_height) / $dbu}] \
    [expr {double($between) / $dbu}] [expr {double([$core dy]) / $dbu}]]
if {$between < $channel} {
    utl::error FLW 911 "the SRAM columns leave [expr {$between / $dbu}] um of the core height, less than one channel"
}
foreach inst [concat $tables $back_end] {
    if {[[$inst getMaster] getWidth] > [$core dx] / 2} {
        utl::error FLW 912 "[$inst getName] takes over half the core width"
    }
}

proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set top [$core yMax]
foreach entry $table_plan gap $table_gaps {
    lassign $entry inst orient
    set master [$inst getMaster]
    set y [expr {$top - [$master getHeight]}]
    place_at $inst [expr {[$core xMax] - [$master getWidth]}] $y $orient
    set top [expr {$y - $gap}]
}
set bottom [$core yMin]
foreach entry $back_end_plan gap $back_end_gaps {
    lassign $entry inst orient
    set master [$inst getMaster]
    place_at $inst [expr {[$core xMax] - [$master getWidth]}] $bottom $orient
    set bottom [expr {$bottom + [$master getHeight] + $gap}]
}

# Every net of a channel between two SRAMs leaves through its west end, on
# the horizontal layers alone. Filled with logic, such a channel asked for
# more tracks than its end has (GRT-1285), so a blockage keeps its middle
# empty, and cells stand only in a strip of CHANNEL_STRIP along each row of
# pins, where the read data is captured and the tied pins get their ties.
source $::env(FLOW_SCRIPTS)/sram_channels.tcl
set macros [concat $tables $back_end]
set channels {}
foreach entry [sram_channels $macros] {
    lassign $entry inst west low high partner
    if {$partner ne ""} {
        dict lappend channels [list $west $low $high] $inst
    }
}
set strip [expr {round($::env(CHANNEL_STRIP) * $dbu)}]

# Rows in the blocked middle of a channel end at its mouth. Their rails would
# bring the grid's via stacks into the channel, one at every TopMetal1 strap
# in every row, each taking horizontal tracks from the channel's only way out.
proc cut_channel_rows {west bottom top} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $west} {
            continue
        }
        set site [$row getSite]
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set x [$box xMin]
        set y [$box yMin]
        set count [expr {($west - $x) / $spacing}]
        odb::dbRow_destroy $row
        if {$count > 0} {
            odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
        }
    }
}

dict for {span owners} $channels {
    lassign $span west low high
    set bottom [expr {$low + $halo}]
    set top [expr {$high - $halo}]
    foreach inst $owners {
        if {[$inst getOrient] eq "R0"} {
            set top [expr {$top - $strip}]
        } else {
            set bottom [expr {$bottom + $strip}]
        }
    }
    if {$top > $bottom} {
        odb::dbBlockage_create $block $west $bottom [$core xMax] $top
        cut_channel_rows $west $bottom $top
    }

    # Every net of the channel fans out west of its mouth, so cells there
    # stand at a lower density for MOUTH_DEPTH, over the channel's height.
    set mouth [odb::dbBlockage_create $block [expr {$west - round($::env(MOUTH_DEPTH) * $dbu)}] $low $west $high]
    $mouth setMaxDensity $::env(MOUTH_DENSITY)
}

# The tie cells of SRAM pins stay as they are: sharing them between
# neighbours would run tie nets out of the channels.
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                [$other getInst] setDoNotTouch 1
            }
        }
    }
}

# keep-out around each SRAM, which also fills the gaps between backs
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
