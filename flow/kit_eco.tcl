# Kit-update ECO on the frozen routed database. Every banned cell is swapped
# in place for its allowed form, timing is repaired on sign-off's extraction
# with the updated rules, only swapped and new cells may move, and only the
# nets whose pins changed or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# updated technology: the capacitance of each layer from the updated LEF
set layer ""
set handle [open $::env(ECO_TECH_LEF)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s+} $line]} {
        set layer ""
    } elseif {$layer ne "" && $layer ne "NULL"} {
        if {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;} $line -> value]} {
            $layer setCapacitance $value
        } elseif {[regexp {^\s*EDGECAPACITANCE\s+(\S+)\s*;} $line -> value]} {
            $layer setEdgeCapacitance $value
        }
    }
}
close $handle

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc report_stage {stage} {
    foreach corner {slow fast} {
        puts [format "%-28s %-5s setup %8.3f ns  hold %8.3f ns" $stage $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_tns -min -digits 3
}

proc cell_area {} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        }
    }
    return $area
}

report_stage "frozen, updated kit"
set area_before [cell_area]

# swap the banned cells
set swap [dict create]
set handle [open $::env(ECO_SWAP)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> banned allowed]} {
        dict set swap $banned [$db findMaster $allowed]
    }
}
close $handle
set_dont_use [concat $::env(DONT_USE_CELLS) [dict keys $swap]]

remove_fillers
set location [dict create]
set frozen_master [dict create]
set swapped [dict create]
set swap_counts [dict create]
set frozen_net [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    dict set location [$inst getName] [$inst getLocation]
    dict set frozen_master [$inst getName] $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set frozen_net [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
    if {[dict exists $swap $name]} {
        set old_pins [dict create]
        foreach mterm [[$inst getMaster] getMTerms] {
            dict set old_pins [$mterm getName] [[$mterm getBBox] ll]_[[$mterm getBBox] ur]
        }
        # the reset and scan-enable trees are dont_touch against repair, not
        # against a resize in place
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [dict get $swap $name]
        $inst setDoNotTouch $kept
        dict set swapped [$inst getName] $old_pins
        dict incr swap_counts $name
    }
}
dict for {name count} $swap_counts {
    puts [format "swapped %-24s -> %-20s %6d" $name [[dict get $swap $name] getName] $count]
}
report_stage "after the swap"

# changes of the clock tree that the ECO carries as a patch
foreach patch [env_var_or_empty ECO_PATCHES] {
    source $patch
    report_stage "after [file tail $patch]"
}

# A swapped cell that grew keeps its place where the sites to its right are
# free, or moves left by the growth where those are free. Only the rest is
# left to the legalizer, which otherwise shifted 20,000 neighbours.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_cells [dict create]
proc occupy {y x0 x1 tag} {
    upvar row_cells row_cells
    dict lappend row_cells $y [list $x0 $x1 $tag]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        dict for {y extent} $rows {
            if {[lindex $extent 2] > [$box yMin] && $y < [$box yMax]} {
                occupy $y [$box xMin] [$box xMax] ""
            }
        }
    } else {
        occupy [$box yMin] [$box xMin] [$box xMax] [$inst getName]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    dict for {y extent} $rows {
        if {[lindex $extent 2] > [$box yMin] && $y < [$box yMax]} {
            occupy $y [$box xMin] [$box xMax] ""
        }
    }
}
set kept_place 0
set moved_left 0
set to_legalize 0
dict for {y cells} $row_cells {
    if {![dict exists $rows $y]} continue
    lassign [dict get $rows $y] row_start row_end
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 name
        if {$name eq "" || ![dict exists $swapped $name]} continue
        set next_start [expr {$index + 1 < $count ? [lindex $cells $index+1 0] : $row_end}]
        set previous_end [expr {$index > 0 ? [lindex $cells $index-1 1] : $row_start}]
        if {$x1 <= $next_start} {
            incr kept_place
        } else {
            set shift [expr {$x1 - $next_start}]
            if {$x0 - $shift >= $previous_end && $x0 - $shift >= $row_start} {
                set inst [$block findInst $name]
                $inst setLocation [expr {$x0 - $shift}] $y
                lset cells $index [list [expr {$x0 - $shift}] [expr {$x1 - $shift}] $name]
                incr moved_left
            } else {
                incr to_legalize
            }
        }
    }
}
puts "grown cells: $kept_place in place, $moved_left moved left, $to_legalize left to the legalizer"

# repairs on the updated extraction, with the banned cells out of use
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -allow_congestion
repair_design_helper
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
repair_design_helper

# The swapped cells are legalized with their neighbours free to move. With
# every other cell locked, 797 cells found no place within 12 rows and moved
# up to 678 um, where a free neighbour moves a site or two.
detailed_placement
check_placement -verbose

# Legalization moves cells out of the full SRAM channels, some by over
# 100 um, and left a buffer with 0.25 pF and 0.8 ns of slew in front of an
# SRAM capture flop (setup -0.22 ns). The repairs run once more on the legal
# placement.
estimate_parasitics -placement
repair_design_helper
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved: every net of a cell that moved, is new or
# was resized, and the nets on the pins of a swapped cell whose shape changed.
set changed [dict create]
set moved 0
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins {}
    if {![dict exists $location $name]} {
        incr added
        set pins [$inst getITerms]
    } elseif {[dict get $location $name] ne [$inst getLocation]} {
        incr moved
        set pins [$inst getITerms]
    } elseif {![dict exists $swapped $name] && [dict get $frozen_master $name] ne [[$inst getMaster] getName]} {
        incr resized
        set pins [$inst getITerms]
    } elseif {[dict exists $swapped $name]} {
        set old_pins [dict get $swapped $name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set box [[$mterm getBBox] ll]_[[$mterm getBBox] ur]
            if {![dict exists $old_pins [$mterm getName]] || [dict get $old_pins [$mterm getName]] ne $box} {
                lappend pins $iterm
            }
        }
    }
    foreach iterm $pins {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set key $name/[[$iterm getMTerm] getName]
        set now [expr {$net ne "NULL" && ![$net isSpecial] ? [$net getName] : ""}]
        set was [expr {[dict exists $frozen_net $key] ? [dict get $frozen_net $key] : ""}]
        if {$now ne $was} {
            foreach net_name [list $now $was] {
                if {$net_name ne ""} {
                    dict set changed $net_name 1
                }
            }
        }
        dict unset frozen_net $key
    }
}
# pins of removed cells
dict for {key net_name} $frozen_net {
    dict set changed $net_name 1
}
set nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        incr nets
    }
}
puts "cells swapped [dict size $swapped], resized $resized, moved $moved, added $added"
puts "nets with changed pins [dict size $changed] of $nets"
set area_after [cell_area]
puts [format "cell area %.0f -> %.0f um2 (%+.2f%%)" $area_before $area_after \
    [expr {100.0 * ($area_after - $area_before) / $area_before}]]

# Only the changed nets lose their wires. They are more than the incremental
# global router takes (GRT-0232 on the first trial), so guides come from a
# whole global route, and the detailed router keeps the other wires.
# Destroying every wire left the mouths of the table SRAM channels at twice
# their tracks and 3,409 violations that did not close.
set destroyed 0
foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "wires destroyed on $destroyed nets"
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose
# The first full ECO route came down to 14 to 23 violations in 8 rounds
# (20 minutes) and held there for another 20, so the route is bounded by
# rounds, which repeat exactly where a time limit would not. The last
# violations are closed by the route of the last repairs.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
source $::env(ECO_EDGE_KEEPOUT)
detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ROUNDS) -drc_report_iter_step 5 -verbose 1
foreach obstruction $::edge_keepouts {
    odb::dbObstruction_destroy $obstruction
}

report_stage "after the ECO route (estimates)"

write_db $::env(ECO_OUT_ODB)
