# Release 1.1 ECO on the kit-update ECO database: the patch logic is added
# by netlist edits, its cells are placed on free sites beside the logic that
# they connect to, and only the nets whose pins changed are routed again.
# Every other instance keeps its place and every other wire stays.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLAGS_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set prefix $::env(FLAGS_PREFIX)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(FLAGS_DONT_USE)]
source $::env(FLAGS_EDITS)

set base_insts [dict create]
foreach inst [$block getInsts] {
    dict set base_insts [$inst getName] 1
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# patch netlist: ports, wires and cells
set handle [open $::env(FLAGS_PATCH_NETLIST)]
set text [read $handle]
close $handle
set port_direction [dict create]
foreach {all direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $text] {
    foreach name [split [string map {" " ""} $names] ,] {
        if {$range eq ""} {
            dict set port_direction $name $direction
        } else {
            regexp {\[(\d+):(\d+)\]} $range -> high low
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set port_direction "$name\[$bit\]" $direction
            }
        }
    }
}
set patch_cells {}
foreach {all master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
        lappend pins $pin [string trimleft $net \\]
    }
    lappend patch_cells [list [string trimleft $name \\] $master $pins]
}
puts "patch: [llength $patch_cells] cells, [dict size $port_direction] port bits"

# names in the database: every new cell and net takes the prefix
proc new_name {name} {
    return $::prefix[string map {$ _ . _ [ _ ] ""} $name]
}

# an existing net takes a new load only below the Liberty fanout limit of 8;
# a full net hands one of its loads to a new buffer, which then also drives
# the new load
set fanout_limit 8
set changed_nets [dict create]
set changed_pins {}
set taps [dict create]
proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}
proc tap {net} {
    global block db fanout_limit taps changed_nets changed_pins
    if {[loads_of $net] < $fanout_limit} {
        return $net
    }
    if {[dict exists $taps [$net getName]]} {
        return [dict get $taps [$net getName]]
    }
    set name [new_name tap_[dict size $taps]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create $block ${name}_net]
    set moved ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set moved $iterm
        }
    }
    lappend changed_pins [list [[$moved getInst] getName] [[$moved getMTerm] getName] [$net getName] [$output getName]]
    $moved disconnect
    $moved connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lappend ::new_insts $buffer
    dict set changed_nets [$net getName] 1
    dict set changed_nets [$output getName] 1
    dict set taps [$net getName] $output
    return $output
}

# cells; flip-flops become the scan flip-flop of the same drive
set scan_master [dict create sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set new_insts {}
set new_flops [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    set kind $master
    if {[dict exists $scan_master $master]} {
        set master [dict get $scan_master $master]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [new_name $name]]
    lappend new_insts $inst
    if {$kind ne $master} {
        dict set new_flops [$inst getName] [dict get $pins CLK]
    }
}

# output ports that replace a flip-flop's input net
set output_nets [dict create]
dict for {port rewire} $flags_rewired {
    lassign $rewire flop pin output_port
    set iterm [[$block findInst $flop] findITerm $pin]
    set old [$iterm getNet]
    set new [odb::dbNet_create $block [new_name $output_port]]
    dict set output_nets $output_port $new
    dict set flags_inputs $port [$old getName]
    lappend changed_pins [list [[$block findInst $flop] getName] $pin [$old getName] [$new getName]]
    $iterm disconnect
    $iterm connect $new
    dict set changed_nets [$old getName] 1
    dict set changed_nets [$new getName] 1
}

# data pins; clock, reset and scan pins of the flip-flops come later
set clock_ports [dict keys $flags_clocks]
set inner_nets [dict create]
foreach cell $patch_cells inst $new_insts {
    lassign $cell name master pins
    foreach {pin net_name} $pins {
        if {$net_name in $clock_ports} continue
        if {[dict exists $output_nets $net_name]} {
            set net [dict get $output_nets $net_name]
        } elseif {[dict exists $port_direction $net_name]} {
            set net [$block findNet [dict get $flags_inputs $net_name]]
            if {$net eq "NULL"} {
                error "no net [dict get $flags_inputs $net_name] for the patch input $net_name"
            }
            set net [tap $net]
        } else {
            if {![dict exists $inner_nets $net_name]} {
                dict set inner_nets $net_name [odb::dbNet_create $block [new_name $net_name]]
            }
            set net [dict get $inner_nets $net_name]
        }
        [$inst findITerm $pin] connect $net
        dict set changed_nets [$net getName] 1
    }
}
puts "nets: [dict size $inner_nets] inside the patch, [llength $changed_pins] pins moved, [dict size $taps] full nets tapped"

# Clock trees: the leaf nets under the tree that feeds a model flip-flop's
# pin, found up through buffers and inverters to the root and down again.
proc tree_leaves {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            } else {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# a scan flip-flop on a leaf, with the pin that its chain goes on to
proc chain_member {leaf inst} {
    foreach iterm [$leaf getITerms] {
        set before [$iterm getInst]
        if {$before eq $inst || [$iterm getMTerm] ne [[$before getMaster] findMTerm CLK]
            || [$before findITerm SCD] eq "NULL"} continue
        set output [[$before findITerm Q] getNet]
        foreach load [$output getITerms] {
            if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $inst} {
                return [list $output $load]
            }
        }
    }
    return ""
}

# leaf with room whose nearest scan flip-flop is nearest to a point
proc nearest_leaf {leaves x y {chained 0}} {
    global fanout_limit reserved
    set best ""
    foreach net $leaves {
        set taken [expr {[dict exists $reserved [$net getName]] ? [dict get $reserved [$net getName]] : 0}]
        if {[loads_of $net] + $taken >= $fanout_limit} continue
        if {$chained && [chain_member $net ""] eq ""} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] findITerm SCD] eq "NULL"} continue
            set sink [[$iterm getInst] getBBox]
            set distance [expr {abs(([$sink xMin] + [$sink xMax]) / 2.0 - $x) + abs(([$sink yMin] + [$sink yMax]) / 2.0 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net [list [expr {([$sink xMin] + [$sink xMax]) / 2.0}] [expr {([$sink yMin] + [$sink yMax]) / 2.0}]]]
            }
        }
    }
    if {$best eq ""} {
        error "no leaf with room near $x $y"
    }
    dict incr reserved [[lindex $best 1] getName]
    return $best
}

set trees [dict create]
foreach {port model} $flags_clocks {
    set pin [expr {$port eq "rst_n" ? "RESET_B" : "CLK"}]
    dict set trees $port [tree_leaves [[[$block findInst $model] findITerm $pin] getNet]]
    dict set trees scan_en [tree_leaves [[[$block findInst $model] findITerm SCE] getNet]]
    puts "$port: [llength [dict get $trees $port]] leaf nets"
}
set reserved [dict create]

# Placement: each new cell aims at the mean place of the pins that it shares
# a net with, existing cells fixed, repeated until the aims settle; clock,
# reset and scan nets do not pull. A new flip-flop then takes the clock
# leaf with room nearest its aim and moves beside that leaf's nearest
# flip-flop, since the leaves near the data are full: the S6 flip-flops
# found room up to 830 um from their aims, too far for a clock stub. The
# other new cells follow.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc settle_aims {fixed} {
    global new_insts aim
    for {set round 0} {$round < 30} {incr round} {
        set next [dict create]
        foreach inst $new_insts {
            if {[dict exists $fixed [$inst getName]]} {
                dict set next [$inst getName] [dict get $aim [$inst getName]]
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    if {[dict exists $aim [$other_inst getName]]} {
                        set point [dict get $aim [$other_inst getName]]
                        if {$point eq ""} continue
                    } else {
                        set point [pin_centre $other]
                    }
                    set sum_x [expr {$sum_x + [lindex $point 0]}]
                    set sum_y [expr {$sum_y + [lindex $point 1]}]
                    incr count
                }
            }
            dict set next [$inst getName] [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}]
        }
        set aim $next
    }
}
set aim [dict create]
foreach inst $new_insts {
    dict set aim [$inst getName] {}
}
settle_aims [dict create]

set clock_leaf [dict create]
set fixed [dict create]
dict for {name clock_port} $new_flops {
    lassign [dict get $aim $name] x y
    lassign [nearest_leaf [dict get $trees $clock_port] $x $y 1] distance net point
    puts [format "%-36s clock %-26s nearest flip-flop %6.1f um from its aim" $name [$net getName] [expr {$distance / $units}]]
    dict set clock_leaf $name $net
    dict set aim $name $point
    dict set fixed $name 1
}
settle_aims $fixed

set core [$block getCoreArea]
foreach inst $new_insts {
    set point [dict get $aim [$inst getName]]
    if {$point eq ""} {
        error "[$inst getName] has no placed neighbour"
    }
    lassign $point x y
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max(round($x - $width / 2.0), [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# legalizes the new cells with every existing cell locked
proc legalize_new {} {
    global block base_insts
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

legalize_new

set worst 0.0
set total 0.0
foreach inst $new_insts {
    lassign [dict get $aim [$inst getName]] x y
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $units}]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
}
puts [format "new cells legalized %.1f um from their aims on average, %.1f um at most" \
    [expr {$total / [llength $new_insts]}] $worst]

# the trees' nets are dont_touch against repair, not against a new sink
proc attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

# clock leaf as chosen; scan enable and reset from the nearest leaf with room
dict for {name clock_port} $new_flops {
    set inst [$block findInst $name]
    set net [dict get $clock_leaf $name]
    attach [$inst findITerm CLK] $net
    dict set changed_nets [$net getName] 1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set pins [list SCE scan_en]
    if {[[$inst findITerm RESET_B] getNet] eq "NULL"} {
        lappend pins RESET_B rst_n
    }
    foreach {pin port} $pins {
        lassign [nearest_leaf [dict get $trees $port] $x $y] distance net
        puts [format "%-36s %-7s %-26s %6.1f um" $name $pin [$net getName] [expr {$distance / $units}]]
        attach [$inst findITerm $pin] $net
        dict set changed_nets [$net getName] 1
    }
}

# Scan: each new flip-flop goes into a chain right behind a flip-flop on its
# own clock leaf, so that the shift path between them has no skew.
set stitched 0
dict for {name clock_port} $new_flops {
    set inst [$block findInst $name]
    set found [chain_member [[$inst findITerm CLK] getNet] $inst]
    if {$found eq ""} {
        error "no chain member on the clock leaf of $name"
    }
    lassign $found output after
    set own [[$inst findITerm Q] getNet]
    lappend changed_pins [list [[$after getInst] getName] SCD [$output getName] [$own getName]]
    $after disconnect
    $after connect $own
    [$inst findITerm SCD] connect $output
    dict set changed_nets [$output getName] 1
    dict set changed_nets [$own getName] 1
    incr stitched
}
puts "new flip-flops stitched into chains: $stitched"

# record of the edit
# Repairs of the new nets alone, on placement estimates: every existing cell
# and net is dont_touch meanwhile. Without them a new flip-flop beside its
# clock leaf, 850 um from the select logic, saw 3.6 ns of slew at the slow
# corner.
set ::clock_tree_built 1
read_sdc $::env(FLAGS_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $base_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched $inst
    }
}
foreach net [$block getNets] {
    if {![string match $prefix* [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend touched $net
    }
}
estimate_parasitics -placement
repair_design
foreach inst [$block getInsts] {
    if {![dict exists $base_insts [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
        lappend new_insts $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set changed_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
legalize_new
foreach object $touched {
    $object setDoNotTouch 0
}
puts "cells after the repairs of the new nets: [llength $new_insts]"

# record of the edit: pins of existing cells that changed net
set record [open $::env(FLAGS_RECORD) w]
puts $record "# Pins of existing cells that the release 1.1 ECO moves to another net: instance pin old_net new_net."
puts $record "# Written by flow/flags_eco.tcl (make flags-route, as build/flags/edits.txt) and compared with each build."
set moved_existing 0
foreach change $changed_pins {
    if {[dict exists $base_insts [lindex $change 0]]} {
        puts $record [join $change " "]
        incr moved_existing
    }
}
close $record
set names [open $::env(FLAGS_BASE_NAMES) w]
puts $names [join [dict keys $base_insts] "\n"]
close $names
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
puts "cells added [llength $new_insts], pins of existing cells moved $moved_existing, nets with changed pins [dict size $changed_nets]"

# Only the changed nets are routed again. The incremental global route
# passes over dont_touch nets, which left the tree leaves that took a new
# flip-flop with no route, so they are free until the route is done.
set destroyed 0
set untouched {}
foreach net_name [dict keys $changed_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend untouched $net
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "wires destroyed on $destroyed nets"
global_route -end_incremental

source $::env(FLAGS_EDGE_KEEPOUT)
detailed_route -output_drc $::env(REPORTS_DIR)/flags_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/flags_route_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1
    check_antennas
}
foreach obstruction $::edge_keepouts {
    odb::dbObstruction_destroy $obstruction
}
foreach net $untouched {
    $net setDoNotTouch 1
}

# diodes of the antenna repair take the prefix too
foreach inst [$block getInsts] {
    if {![dict exists $base_insts [$inst getName]] && ![string match $prefix* [$inst getName]]} {
        $inst rename [new_name [$inst getName]]
    }
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(FLAGS_OUT_ODB)
write_def $::env(FLAGS_OUT_DEF)
