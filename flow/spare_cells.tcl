# Spare groups are made after global placement, so that the chains take in
# their flip-flops by location like any other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {200 * $dbu}]

# obstacles: SRAMs and hard placement blockages
set macros {}
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The free band in front of an SRAM's pins, from its keep-out to the next
# obstacle, as {xMin yMin xMax yMax}. side is 1 for pins on the north edge.
proc front_band {box side obstacles floor ceiling} {
    set xlow [$box xMin]
    set xhigh [$box xMax]
    set start [expr {$side > 0 ? [$box yMax] : [$box yMin]}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach obstacle $obstacles {
            lassign $obstacle left bottom right top
            if {$left >= $xhigh || $right <= $xlow} {
                continue
            }
            if {$side > 0 && $bottom <= $start && $top > $start} {
                set start $top
                set moved 1
            } elseif {$side < 0 && $bottom < $start && $top >= $start} {
                set start $bottom
                set moved 1
            }
        }
    }
    set end [expr {$side > 0 ? $ceiling : $floor}]
    foreach obstacle $obstacles {
        lassign $obstacle left bottom right top
        if {$left >= $xhigh || $right <= $xlow} {
            continue
        }
        if {$side > 0 && $bottom >= $start} {
            set end [expr {min($end, $bottom)}]
        } elseif {$side < 0 && $top <= $start} {
            set end [expr {max($end, $top)}]
        }
    }
    if {$side > 0} {
        return [list $xlow $start $xhigh $end]
    }
    return [list $xlow $end $xhigh $start]
}

# Pin strips: the first CHANNEL_STRIP of the free band in front of an SRAM's
# pins, found from their shapes. An SRAM whose pins face open core rather
# than the other SRAM of a pair gets one too. Its capture flops fill it as
# densely, and the grid alone leaves it along the edge of tiles whose corners
# stand up to about 141 um from a group.
set strip_depth [expr {round($::env(CHANNEL_STRIP) * $dbu)}]
set strips {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_y 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr pin_count
    }
    if {!$pin_count} {
        continue
    }
    set side [expr {$pin_y / $pin_count > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
    lassign [front_band $box $side $obstacles [$core yMin] [$core yMax]] left bottom right top
    if {$side > 0} {
        set top [expr {min($top, $bottom + $strip_depth)}]
    } else {
        set bottom [expr {max($bottom, $top - $strip_depth)}]
    }
    if {$top > $bottom} {
        lappend strips [list [$inst getName] [list $left $bottom $right $top] $side]
    }
}

# free core on a lattice of 10 um, strips left out
set step [expr {10 * $dbu}]
set regions [concat $obstacles [lmap strip $strips {lindex $strip 1}]]
set free {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set spans {}
    foreach region $regions {
        lassign $region left bottom right top
        if {$bottom <= $y && $top > $y} {
            lappend spans [list $left $right]
        }
    }
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        set open 1
        foreach span $spans {
            if {[lindex $span 0] <= $x && [lindex $span 1] > $x} {
                set open 0
                break
            }
        }
        if {$open} {
            lappend free [list $x $y]
        }
    }
}

# Grid columns are fitted apart to the west of the SRAM columns and to their
# width, so that no column of groups straddles the SRAM columns' west edge.
set west [$core xMax]
foreach obstacle $obstacles {
    set west [expr {min($west, [lindex $obstacle 0])}]
}
set columns {}
foreach {left right} [list [$core xMin] $west $west [$core xMax]] {
    set count [expr {max(1, round(double($right - $left) / $pitch))}]
    for {set index 0} {$index < $count && $right > $left} {incr index} {
        lappend columns [list [expr {$left + ($right - $left) * $index / $count}] \
            [expr {$left + ($right - $left) * ($index + 1) / $count}]]
    }
}
set column_points {}
foreach point $free {
    set column 0
    while {[lindex $columns $column 1] <= [lindex $point 0]} {
        incr column
    }
    dict lappend column_points $column $point
}

# Rows are fitted to each stretch of free core in a column, which puts two
# rows between the SRAM columns rather than two and a sliver. Each tile with
# free core gets a group at its free point nearest the tile's middle.
set anchors {}
dict for {column points} $column_points {
    lassign [lindex $columns $column] left right
    set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    set stretches {}
    set first [lindex $heights 0]
    set last $first
    foreach y [lrange $heights 1 end] {
        if {$y - $last > $step} {
            lappend stretches [list $first $last]
            set first $y
        }
        set last $y
    }
    lappend stretches [list $first $last]

    foreach stretch $stretches {
        set bottom [expr {[lindex $stretch 0] - $step / 2}]
        set top [expr {[lindex $stretch 1] + $step / 2}]
        set count [expr {max(1, round(double($top - $bottom) / $pitch))}]
        for {set index 0} {$index < $count} {incr index} {
            set low [expr {$bottom + ($top - $bottom) * $index / $count}]
            set high [expr {$bottom + ($top - $bottom) * ($index + 1) / $count}]
            set middle_x [expr {($left + $right) / 2}]
            set middle_y [expr {($low + $high) / 2}]
            set best ""
            set inside 0
            foreach point $points {
                lassign $point x y
                if {$y < $low || $y >= $high} {
                    continue
                }
                incr inside
                set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $point
                    set best_distance $distance
                }
            }
            if {$inside} {
                set share [expr {double($inside) * $step * $step / (($right - $left) * ($high - $low))}]
                dict set anchors [list $column $low] [list {*}$best $share]
            }
        }
    }
}

# Small groups at even spacing along each strip, never more than the pitch
# apart, so that no cell of a strip is more than half the pitch along it from
# a group.
set strip_anchors {}
set strip_points {}
foreach strip $strips {
    lassign [lindex $strip 1] left bottom right top
    for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
        lappend strip_points [list $x [expr {($bottom + $top) / 2}]]
    }
    set count [expr {max(1, int(ceil(double($right - $left) / $pitch)))}]
    for {set index 0} {$index < $count} {incr index} {
        lappend strip_anchors [list [expr {$left + ($right - $left) * (2 * $index + 1) / (2 * $count)}] \
            [expr {($bottom + $top) / 2}] [lindex $strip 1] [lindex $strip 2]]
    }
}

# distance from a point to the nearest cell of a group, whose cells reach
# about 15 um either side of its middle
set half_width [expr {15 * $dbu}]
proc group_distance {x y anchor half_width} {
    expr {hypot(max(0, abs($x - [lindex $anchor 0]) - $half_width), $y - [lindex $anchor 1])}
}

# A group in a tile with less than half of it free is dropped when every free
# point near it is as near another full group. The reach leaves room for
# legalization within the 140 um that the spare cell check allows. Small
# groups do not count here, since a flip-flop, a buffer and a NAND2 stand in
# for none of the other cells of a full group.
set reach [expr {135 * $dbu}]
set sparse {}
dict for {tile anchor} $anchors {
    if {[lindex $anchor 2] < 0.5} {
        lappend sparse [list $tile [lindex $anchor 2]]
    }
}
foreach entry [lsort -real -index 1 $sparse] {
    set tile [lindex $entry 0]
    set anchor [dict get $anchors $tile]
    set others {}
    dict for {other other_anchor} $anchors {
        if {$other ne $tile} {
            lappend others $other_anchor
        }
    }
    set needed 0
    foreach point $free {
        lassign $point x y
        if {[group_distance $x $y $anchor $half_width] > $reach} {
            continue
        }
        set near 0
        foreach other $others {
            if {[group_distance $x $y $other $half_width] <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        dict unset anchors $tile
    }
}

# group contents; data inputs go to tie-lo cells of at most eight loads, the
# Liberty fanout limit, and the flip-flops' resets to a tie-hi
set full_group {
    flop0 sg13g2_sdfrbpq_2 flop1 sg13g2_sdfrbpq_2
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1
    xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 aoi21 sg13g2_a21oi_1
    inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 buf0 sg13g2_buf_2 buf1 sg13g2_buf_4
}
set small_group {
    flop0 sg13g2_sdfrbpq_2 buf0 sg13g2_buf_2 nand2 sg13g2_nand2_1
    and2 sg13g2_and2_1 mux2 sg13g2_mux2_1 inv0 sg13g2_inv_2
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
        set scan_enable [[$port_buffer findITerm X] getNet]
    }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Creates one group and returns its cells, flip-flops first.
proc make_group {name contents clock_net scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {}
    set inputs {}
    set flops {}
    foreach {role master_name} $contents {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$role]
        lappend cells $inst
        if {[string match sg13g2_sdf* $master_name]} {
            lappend flops $inst
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_${role}_q]
            lappend inputs [$inst findITerm D]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }

    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
        set index [expr {$first / 8}]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_low$index]
        set net [odb::dbNet_create $block ${name}_tie_low$index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_high]
    set net [odb::dbNet_create $block ${name}_tie_high]
    [$tie findITerm L_HI] connect $net
    foreach flop $flops {
        [$flop findITerm RESET_B] connect $net
    }
    lappend ties $tie
    lappend cells {*}$ties

    # Repair must not remove the open logic or buffer the tie nets. The
    # flip-flops stay free, since the tree builder stops on a dont-touch sink.
    foreach inst $cells {
        if {$inst in $flops} {
            continue
        }
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }

    return $cells
}

# full groups: flip-flops in one row and the rest in the next, centred on the
# anchor, for detailed placement to legalize
set spare_cells {}
set group_count 0
foreach tile [lsort -dictionary [dict keys $anchors]] {
    lassign [dict get $anchors $tile] x y
    set cells [make_group spare_group$group_count $full_group $clock_net $scan_enable]
    lappend spare_cells {*}$cells
    set line_y [expr {[$core yMin] + ($y - $row_height - [$core yMin]) / $row_height * $row_height}]
    foreach line [list [lrange $cells 0 1] [lrange $cells 2 end]] {
        set width 0
        foreach inst $line {
            incr width [[$inst getMaster] getWidth]
        }
        set line_x [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
        foreach inst $line {
            $inst setLocation $line_x $line_y
            $inst setPlacementStatus PLACED
            incr line_x [[$inst getMaster] getWidth]
        }
        incr line_y $row_height
    }
    incr group_count
}

# The strips are full of capture flops, and a small group placed among them
# was pushed out of the strip by legalization. Each small group therefore gets
# a pocket of its own width cut into the channel blockage beyond the strip,
# which frees the row that straddles the strip's edge, and stands there fixed.
# A strip that faces open core has no blockage beyond it to cut.
proc cut_blockages {pocket} {
    lassign $pocket left bottom right top
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] || [$box xMin] >= $right || [$box xMax] <= $left
            || [$box yMin] >= $top || [$box yMax] <= $bottom} {
            continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_left box_bottom box_right box_top
        odb::dbBlockage_destroy $blockage
        set pieces [list \
            [list $box_left $box_bottom $box_right [expr {max($box_bottom, $bottom)}]] \
            [list $box_left [expr {min($box_top, $top)}] $box_right $box_top] \
            [list $box_left [expr {max($box_bottom, $bottom)}] $left [expr {min($box_top, $top)}]] \
            [list $right [expr {max($box_bottom, $bottom)}] $box_right [expr {min($box_top, $top)}]]]
        foreach piece $pieces {
            lassign $piece piece_left piece_bottom piece_right piece_top
            if {$piece_right > $piece_left && $piece_top > $piece_bottom} {
                odb::dbBlockage_create $block {*}$piece
            }
        }
    }
}

# The flip-flop of a small group stands deep in its channel, where the tree
# builder can place no leaf: clustered with registers at the channel's mouth,
# it was clocked 0.98 ns late in release 2.0, at the end of a leaf wire across
# the channel. A clock buffer beside it in the pocket takes the tree's sink
# in its place, so the long wire ends on one buffer input and the flip-flop
# gets a short one.
set strip_clock_master [[ord::get_db] findMaster $::env(STRIP_CLOCK_CELL)]
set small_count 0
foreach anchor $strip_anchors {
    lassign $anchor x y band side
    set cells [make_group spare_strip$small_count $small_group $clock_net $scan_enable]
    lappend spare_cells {*}$cells
    set clock_buffer [odb::dbInst_create $block $strip_clock_master strip_clock_$small_count]
    set local_clock [odb::dbNet_create $block strip_clock_${small_count}_net]
    $local_clock setSigType CLOCK
    [$clock_buffer findITerm A] connect $clock_net
    [$clock_buffer findITerm X] connect $local_clock
    set flop [lindex $cells 0]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $local_clock
    $clock_buffer setDoNotTouch 1
    lappend cells $clock_buffer
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
    if {$side < 0} {
        set edge [lindex $band 1]
        set row_y [expr {[$core yMin] + ($edge - [$core yMin]) / $row_height * $row_height}]
        if {$row_y == $edge} {
            incr row_y -$row_height
        }
        cut_blockages [list $left $row_y [expr {$left + $width}] $edge]
    } else {
        set edge [lindex $band 3]
        set row_y [expr {[$core yMin] + ($edge - [$core yMin] + $row_height - 1) / $row_height * $row_height - $row_height}]
        if {$row_y + $row_height == $edge} {
            incr row_y $row_height
        }
        cut_blockages [list $left $edge [expr {$left + $width}] [expr {$row_y + $row_height}]]
    }
    set orient R0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $row_y} {
            set orient [$row getOrient]
            break
        }
    }
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
    incr small_count
}
global_connect

# summary against the standard cells, which the flow's size figure counts
# without the spares
set spare_area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set farthest 0.0
set group_points [concat [dict values $anchors] [lmap anchor $strip_anchors {lrange $anchor 0 1}]]
foreach point [concat $free $strip_points] {
    set nearest Inf
    foreach anchor $group_points {
        set nearest [expr {min($nearest, [group_distance {*}$point $anchor $half_width])}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spare cells: %d groups, %d small groups in %d pin strips, %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $group_count $small_count [llength $strips] [llength $spare_cells] $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "spare cells: free core %.2f mm2 in %d grid columns, farthest point of free core or strip %.0f um from a group" \
    [expr {[llength $free] * double($step) * $step / $dbu / $dbu / 1e6}] [llength $columns] [expr {$farthest / $dbu}]]
