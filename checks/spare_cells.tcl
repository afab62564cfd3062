# Run in openroad with CHECK_DEF and CHECK_LEFS (technology LEF first), and
# CHECK_USED for a used-spares list.

# the specification's figures
set minimum_groups 70
set strip_depth 12.0
set strip_spacing 250.0
set reach 140.0
set kind_reach 300.0
set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_dfrbp_1 sg13g2_dfrbpq_1
    sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1 sg13g2_buf_1 sg13g2_inv_1}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set failures 0
set failed_topics {}
proc fail {topic message} {
    incr ::failures
    if {$topic ni $::failed_topics} {
        lappend ::failed_topics $topic
    }
    puts "FAIL $topic: $message"
}

proc microns {value} {
    format %.1f [expr {double($value) / $::dbu}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# group members by name
set groups {}
set spare_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    lappend spare_cells $inst
    if {![regexp {^spare_(group|strip)([0-9]+)_[a-z0-9]+$} $name -> kind index]} {
        fail name "$name belongs to no group"
        continue
    }
    dict lappend groups spare_$kind$index $inst
}
puts "spare cells: [llength $spare_cells] in [dict size $groups] groups"
if {![llength $spare_cells]} {
    fail count "no spare cells in $::env(CHECK_DEF)"
}

# used-spares list; none given reads as an empty one
set used {}
set used_source "no list"
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    set used_source $::env(CHECK_USED)
    source [file join [file dirname [info script]] used_spares.tcl]
    if {[catch {read_used_spares $::env(CHECK_USED)} used]} {
        fail used "$::env(CHECK_USED): $used"
        set used {}
    }
}

# contents of each group
set families {
    flop {^sg13g2_sdfrbpq?_}
    nand2 {^sg13g2_nand2_}
    nor2 {^sg13g2_nor2_}
    and2 {^sg13g2_and2_}
    or2 {^sg13g2_or2_}
    xor2 {^sg13g2_xor2_}
    mux2 {^sg13g2_mux2_}
    aoi21 {^sg13g2_a21oi_}
    inverter {^sg13g2_inv_}
    buffer {^sg13g2_buf_}
    tie {^sg13g2_tie(lo|hi)$}
}
set full_contents {flop 2 nand2 1 nor2 1 and2 1 or2 1 xor2 1 mux2 1 aoi21 1 inverter 2 buffer 2}
set small_contents {flop 1 nand2 1 and2 1 mux2 1 inverter 1 buffer 1}
set full_groups 0
set small_groups 0
set small_flops {}
set family_of {}
dict for {group cells} $groups {
    set counts {}
    foreach inst $cells {
        set family ""
        dict for {name pattern} $families {
            if {[regexp $pattern [master_of $inst]]} {
                set family $name
                break
            }
        }
        if {$family eq ""} {
            fail contents "[$inst getName] is [master_of $inst], which no group holds"
            continue
        }
        dict incr counts $family
        dict set family_of $inst $family
        if {$family eq "flop" && [string match spare_strip* $group]} {
            lappend small_flops $inst
        }
    }
    set expected [expr {[string match spare_group* $group] ? $full_contents : $small_contents}]
    set complete [dict exists $counts tie]
    if {!$complete} {
        fail contents "$group has no tie cell"
    }
    dict for {family count} $expected {
        set found [expr {[dict exists $counts $family] ? [dict get $counts $family] : 0}]
        if {$found != $count} {
            fail contents "$group has $found $family cells, not $count"
            set complete 0
        }
    }
    if {$complete && [string match spare_group* $group]} {
        incr full_groups
    } elseif {$complete} {
        incr small_groups
    }
}
puts "full groups: $full_groups complete, small groups: $small_groups complete"
if {$full_groups < $minimum_groups} {
    fail count "$full_groups full groups, at least $minimum_groups required"
}

# banned cells
foreach inst $spare_cells {
    if {[master_of $inst] in $banned} {
        fail banned "[$inst getName] is [master_of $inst]"
    }
}

# Pin strips: the first strip_depth of the free band in front of each SRAM's
# pins, up to the next obstacle. The pins' side is found from their shapes.
# Every SRAM has a strip, whether it faces the other SRAM of a pair or open
# core.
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
set depth [expr {round($strip_depth * $dbu)}]
set strips {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_y 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            set pin_box [$iterm getBBox]
            incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            incr pin_count
        }
    }
    if {!$pin_count} {
        fail strip "[$inst getName] has no signal pins"
        continue
    }
    set side [expr {$pin_y / $pin_count > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
    set start [expr {$side > 0 ? [$box yMax] : [$box yMin]}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach obstacle $obstacles {
            lassign $obstacle left bottom right top
            if {$left >= [$box xMax] || $right <= [$box xMin]} {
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
    set end [expr {$side > 0 ? min([$core yMax], $start + $depth) : max([$core yMin], $start - $depth)}]
    foreach obstacle $obstacles {
        lassign $obstacle left bottom right top
        if {$left >= [$box xMax] || $right <= [$box xMin]} {
            continue
        }
        if {$side > 0 && $bottom >= $start} {
            set end [expr {min($end, $bottom)}]
        } elseif {$side < 0 && $top <= $start} {
            set end [expr {max($end, $top)}]
        }
    }
    if {$end == $start} {
        fail strip "no free core in front of the pins of [$inst getName]"
        continue
    }
    lappend strips [list [$inst getName] [$box xMin] [expr {min($start, $end)}] [$box xMax] [expr {max($start, $end)}]]
}
if {![llength $macros]} {
    fail strip "no SRAM in $::env(CHECK_DEF)"
}
puts "pin strips: [llength $strips] of [llength $macros] SRAMs"
foreach strip $strips {
    lassign $strip name left bottom right top
    puts "  [format %-34s $name] x [microns $left] to [microns $right], y [microns $bottom] to [microns $top] um"
}

# A small group in every stretch of a strip of at most 250 um. Its row may
# stand in a pocket just beyond the strip's edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach strip $strips {
    lassign $strip name left bottom right top
    set count [expr {int(ceil(double($right - $left) / ($strip_spacing * $dbu)))}]
    for {set index 0} {$index < $count} {incr index} {
        set low [expr {$left + ($right - $left) * $index / $count}]
        set high [expr {$left + ($right - $left) * ($index + 1) / $count}]
        set found 0
        foreach flop $small_flops {
            set box [$flop getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $low && $x < $high && $y >= $bottom - $row_height && $y <= $top + $row_height} {
                set found 1
                break
            }
        }
        if {!$found} {
            fail strip "pin strip of $name, no small group between x [microns $low] and [microns $high] um"
        }
    }
}

# every standard cell within reach of a spare cell, by their middles
set bucket [expr {$reach * $dbu}]
set spare_buckets {}
foreach inst $spare_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend spare_buckets [list [expr {$x / int($bucket)}] [expr {$y / int($bucket)}]] [list $x $y]
}
set worst 0.0
set worst_cell ""
set far 0
set checked 0
set cell_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]
        || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
        continue
    }
    incr checked
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend cell_points [$inst getName] $x $y
    set column [expr {$x / int($bucket)}]
    set row [expr {$y / int($bucket)}]
    set nearest Inf
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {![dict exists $spare_buckets $key]} {
                continue
            }
            foreach point [dict get $spare_buckets $key] {
                set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
            }
        }
    }
    if {$nearest > $bucket} {
        incr far
        if {$far <= 10} {
            set distance [expr {$nearest == Inf ? "over [microns $bucket]" : [microns $nearest]}]
            fail coverage "[$inst getName] at ([microns $x], [microns $y]) is $distance um from the nearest spare cell"
        }
    }
    if {$nearest == Inf} {
        set nearest [expr {2.0 * $bucket}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
if {$far > 10} {
    fail coverage "[expr {$far - 10}] more cells farther than $reach um from a spare cell"
}
puts "coverage: $checked standard cells, worst [microns $worst] um ($worst_cell), limit $reach um"

# The cell that drives a net, or the port, seen through buffers, inverters
# and delay cells. Returns {port NAME}, {pin ITERM} or {}.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [master_of [$driver getInst]]]} {
            return [list pin $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

# scan inputs and scan_out ports that a net reaches through buffers and delay cells
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [master_of $inst]]} {
                lappend found [pin_name $iterm]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc tie_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [master_of [$other getInst]]]} {
            return [$other getInst]
        }
    }
    return ""
}

# The inputs that a spare cell ties while unused: every input of a logic
# cell, D and RESET_B of a flip-flop. Those on a net that no tie cell drives
# are wired, as {pin net}.
proc wired_pins {inst} {
    set wired {}
    set is_flop [string match sg13g2_sdf* [master_of $inst]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] || ($is_flop && $pin ni {D RESET_B})} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [tie_of $iterm] eq ""} {
            dict set wired $pin [$net getName]
        }
    }
    return $wired
}

proc pairs {pins} {
    join [lmap {pin net} $pins {string cat $pin = $net}] ,
}

# A spare cell is in use when it is wired, and then it must be listed. A
# listed cell must be wired, and the list must give its place, cell and the
# nets of its wired pins as they are in the layout.
set in_use {}
foreach inst $spare_cells {
    set name [$inst getName]
    if {[string match sg13g2_tie* [master_of $inst]]} {
        if {[dict exists $used $name]} {
            fail used "$name is a tie cell, which the list cannot hold"
        }
        continue
    }
    set wired [wired_pins $inst]
    set listed [dict exists $used $name]
    if {[dict size $wired] && !$listed} {
        fail used "$name is wired ([pairs $wired]) but not in the used-spares list"
    } elseif {$listed && ![dict size $wired]} {
        fail used "$name is listed as used, but every input that it ties is on its tie"
    }
    if {[dict size $wired] || $listed} {
        dict set in_use $name 1
    }
    if {!$listed} {
        continue
    }
    set entry [dict get $used $name]
    if {![regexp {^(spare_[a-z]+[0-9]+)_} $name -> group]} {
        set group ""
    }
    lassign [$inst getLocation] x y
    if {[dict get $entry group] ne $group} {
        fail used "$name is listed in [dict get $entry group], not in $group"
    }
    if {[dict get $entry cell] ne [master_of $inst]} {
        fail used "$name is listed as [dict get $entry cell], not [master_of $inst]"
    }
    if {abs([dict get $entry x] * $dbu - $x) > 1 || abs([dict get $entry y] * $dbu - $y) > 1} {
        fail used "$name is listed at ([dict get $entry x], [dict get $entry y]), not at ([microns $x], [microns $y])"
    }
    # the database escapes brackets in net names and the list does not
    dict for {pin net} [dict get $entry nets] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail used "$name has no pin $pin"
        } elseif {[$iterm getNet] eq "NULL"} {
            fail used "$name/$pin is open, not on $net as listed"
        } elseif {[string map {\\ {}} [[$iterm getNet] getName]] ne [string map {\\ {}} $net]} {
            fail used "$name/$pin is on [[$iterm getNet] getName], not on $net as listed"
        }
    }
    dict for {pin net} $wired {
        if {![dict exists [dict get $entry nets] $pin]} {
            fail used "$name/$pin is wired to $net, which the list does not give"
        }
    }
}
dict for {name entry} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        fail used "$name is listed but is no spare cell of the layout"
    }
}

# ties, clock, scan and open outputs; a cell in use keeps only its clock and
# chain rules, and may be clocked from a gated leaf
set flops 0
set ties_checked 0
set misnamed {}
foreach inst $spare_cells {
    set master [master_of $inst]
    if {[string match sg13g2_tie* $master]} {
        continue
    }
    set is_flop [string match sg13g2_sdf* $master]
    set is_used [dict exists $in_use [$inst getName]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$is_flop} {
                if {![llength [scan_loads [$iterm getNet]]]} {
                    fail chain "[pin_name $iterm] reaches no scan input or scan_out port"
                }
                continue
            }
            set net [$iterm getNet]
            if {!$is_used && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                fail output "[pin_name $iterm] is connected, on [$net getName]"
            }
            continue
        }
        if {$is_flop && $pin eq "CLK"} {
            set source [source_of [$iterm getNet]]
            set gates 0
            while {[lindex $source 0] eq "pin" && [regexp {lgcp} [master_of [[lindex $source 1] getInst]]]} {
                incr gates
                set source [source_of [[[lindex $source 1] getInst] findITerm CLK] getNet]]
            }
            if {[lindex $source 0] ne "port" || [lindex $source 1] ni {clk pclk}} {
                fail clock "[pin_name $iterm] is on no clock"
            } elseif {$gates && !$is_used} {
                fail clock "[pin_name $iterm] is on a gated branch of [lindex $source 1]"
            }
        } elseif {$is_flop && $pin eq "SCE"} {
            if {[source_of [$iterm getNet]] ne {port scan_en}} {
                fail scan_enable "[pin_name $iterm] is not on scan_en"
            }
        } elseif {$is_flop && $pin eq "SCD"} {
            set source [source_of [$iterm getNet]]
            set on_chain [expr {[lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]]}]
            if {[lindex $source 0] eq "pin"} {
                set driver [lindex $source 1]
                set on_chain [expr {[[$driver getMTerm] getName] eq "Q" && [string match sg13g2_sdf* [master_of [$driver getInst]]]}]
            }
            if {!$on_chain} {
                fail chain "[pin_name $iterm] takes no scan flop's Q or scan_in port"
            }
        } elseif {$is_used} {
            continue
        } elseif {$is_flop && $pin eq "RESET_B"} {
            set tie [tie_of $iterm]
            if {$tie eq "" || [master_of $tie] ne "sg13g2_tiehi"} {
                fail reset "[pin_name $iterm] is not on a tie-hi cell"
            }
        } else {
            incr ties_checked
            set tie [tie_of $iterm]
            if {$tie eq ""} {
                fail tie "[pin_name $iterm] is not on a tie cell"
            } elseif {![string match spare_* [$tie getName]] && ![dict exists $misnamed $tie]} {
                dict set misnamed $tie 1
                fail name "[$tie getName] ties [pin_name $iterm] but is not named spare_*"
            }
        }
    }
    incr flops $is_flop
}
puts "ties: $ties_checked data inputs, $flops flip-flops"

# Distance from a point to the nearest of the points in buckets, searched
# ring by ring; it stops once no farther ring can hold a nearer point, or
# one within enough.
proc nearest_point {x y buckets size {enough 0.0}} {
    set column [expr {int($x / $size)}]
    set row [expr {int($y / $size)}]
    set rings [expr {int(hypot([$::core xMax], [$::core yMax]) / $size) + 2}]
    set nearest Inf
    for {set ring 0} {$ring <= $rings} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            set step [expr {abs($dx) == $ring ? 1 : max(1, 2 * $ring)}]
            for {set dy -$ring} {$dy <= $ring} {incr dy $step} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {[dict exists $buckets $key]} {
                    foreach {px py} [dict get $buckets $key] {
                        set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
                    }
                }
            }
        }
        if {$nearest <= $ring * $size || $nearest <= $enough} {
            break
        }
    }
    return $nearest
}

# Farthest standard cell from the nearest of points, as {distance name}.
# Buckets of cells are taken in order of the bound that their middle gives,
# and the search ends when no bucket can beat the worst cell so far.
set bucket_size [expr {50.0 * $dbu}]
set cell_buckets {}
foreach {name x y} $cell_points {
    dict lappend cell_buckets [list [expr {int($x / $bucket_size)}] [expr {int($y / $bucket_size)}]] $name $x $y
}
proc farthest_cell {points} {
    if {![llength $points]} {
        return {Inf ""}
    }
    set size $::bucket_size
    set buckets {}
    foreach {x y} $points {
        dict lappend buckets [list [expr {int($x / $size)}] [expr {int($y / $size)}]] $x $y
    }
    set half_diagonal [expr {$size / sqrt(2.0)}]
    set bounds {}
    dict for {key cells} $::cell_buckets {
        lassign $key column row
        set distance [nearest_point [expr {($column + 0.5) * $size}] [expr {($row + 0.5) * $size}] $buckets $size]
        lappend bounds [list $key [expr {$distance + $half_diagonal}]]
    }
    set worst 0.0
    set worst_name ""
    foreach bound [lsort -real -decreasing -index 1 $bounds] {
        lassign $bound key limit
        if {$limit <= $worst} {
            break
        }
        foreach {name x y} [dict get $::cell_buckets $key] {
            set distance [nearest_point $x $y $buckets $size $worst]
            if {$distance > $worst} {
                set worst $distance
                set worst_name $name
            }
        }
    }
    list $worst $worst_name
}

proc middle {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# What is left for later changes: whole groups with no cell in use, unused
# cells by kind, and how far the farthest standard cell stands from each.
# The coverage rule above counts every spare cell; these are figures.
set full_count 0
set small_count 0
set free_full 0
set free_small 0
set free_groups {}
dict for {group cells} $groups {
    if {[string match spare_group* $group]} {
        incr full_count
    } else {
        incr small_count
    }
    set free 1
    foreach inst $cells {
        if {[dict exists $in_use [$inst getName]]} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    if {[string match spare_group* $group]} {
        incr free_full
        foreach inst $cells {
            lappend free_groups {*}[middle $inst]
        }
    } else {
        incr free_small
    }
}
set free_cells {}
set free_any {}
foreach inst $spare_cells {
    if {![dict exists $family_of $inst] || [dict get $family_of $inst] eq "tie" || [dict exists $in_use [$inst getName]]} {
        continue
    }
    dict lappend free_cells [dict get $family_of $inst] {*}[middle $inst]
    lappend free_any {*}[middle $inst]
}
puts "used spares: [dict size $used] listed ($used_source), [dict size $in_use] in use"
puts "unused groups: $free_full of $full_count full, $free_small of $small_count small"
puts [format "%-20s %6s  %s" "unused" count "farthest standard cell"]
proc remaining {label count points} {
    lassign [farthest_cell $points] distance name
    set figure [expr {$distance == Inf ? "none left" : "[microns $distance] um ($name)"}]
    puts [format "%-20s %6d  %s" $label $count $figure]
    list $distance $name
}
foreach family {flop nand2 nor2 and2 or2 xor2 mux2 aoi21 inverter buffer} {
    set points [expr {[dict exists $free_cells $family] ? [dict get $free_cells $family] : {}}]
    lassign [remaining $family [expr {[llength $points] / 2}] $points] distance name
    # an unused AND2, MUX2 and inverter near every cell, for a later metal-only change
    if {$family in {and2 mux2 inverter} && $distance > $kind_reach * $dbu} {
        set figure [expr {$distance == Inf ? "no unused one" : "[microns $distance] um"}]
        fail reach "$name stands $figure from the nearest unused $family spare, over $kind_reach um"
    }
}
remaining "full groups" $free_full $free_groups
remaining "any spare cell" [expr {[llength $free_any] / 2}] $free_any

# a listed miss of coverage (key spare_coverage) is reported and passes
source [file join [file dirname [info script]] pending.tcl]
if {$failures && $failed_topics eq {coverage} && "spare_coverage" in [pending_keys]} {
    puts "spare cells: $failures failures, all of coverage"
    puts "PENDING spare_coverage: listed in $::env(PENDING)"
    exit 0
}
if {$failures} {
    puts "spare cells: $failures failures"
    exit 1
}
puts "PASS spare cells"
exit 0
