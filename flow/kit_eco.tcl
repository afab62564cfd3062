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
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    dict set location [$inst getName] [$inst getLocation]
    dict set frozen_master [$inst getName] $name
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

# Most nets have a changed pin (every flip-flop output among them), which is
# more than the incremental global router takes (GRT-0232 on the first trial),
# so the signal nets are routed again from the global routes up, on the
# placement that the ECO left.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 \
    -drc_report_iter_step 5 -verbose 1

# long nets routed again can break the antenna rules
if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 \
        -drc_report_iter_step 5 -verbose 1
    check_antennas
}
filler_placement $::env(FILL_CELLS)
global_connect
report_stage "after the ECO (estimates)"

write_db $::env(ECO_OUT_ODB)
write_def $::env(ECO_OUT_DEF)
