# Run in openroad with CHECK_DEF and CHECK_LEFS (technology LEF first), and
# CHECK_USED for a used-spares list.

# in percent of the cell area: the specification's limit is 2, and release
# 2.0 is held to its aim of 1 (HOLD_SHARE_LIMIT)
set limit $::env(HOLD_SHARE_LIMIT)

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Spare cells that a metal-only ECO uses as hold buffers keep their spare_*
# names, so they are taken from the used-spares list by their function.
set spare_holds {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    source [file join [file dirname [info script]] used_spares.tcl]
    if {[catch {read_used_spares $::env(CHECK_USED)} used]} {
        puts "FAIL used-spares list $::env(CHECK_USED): $used"
        exit 1
    }
    dict for {name entry} $used {
        if {![string match "hold buffer*" [dict get $entry function]]} {
            continue
        }
        if {[$block findInst $name] eq "NULL"} {
            puts "FAIL $name is listed as a hold buffer but is not in the layout"
            exit 1
        }
        dict set spare_holds $name 1
    }
}

# Repair names each hold buffer holdN. Fill and decap are no logic, and the
# SRAMs are counted apart.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set holds 0
set spare_hold_count 0
set cells 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set is_spare [dict exists $spare_holds [$inst getName]]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || $is_spare} {
        incr holds
        incr spare_hold_count $is_spare
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
    }
}

if {$cells == 0} {
    puts "FAIL no standard cells in $::env(CHECK_DEF)"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set share_with_macros [expr {100.0 * $hold_area / ($cell_area + $macro_area)}]
puts [format "layout            %s" $::env(CHECK_DEF)]
puts [format "cells             %d, %.0f um2 (no fill or decap)" $cells $cell_area]
puts [format "macros            %.0f um2" $macro_area]
puts [format "hold buffers      %d, %.0f um2" $holds $hold_area]
dict for {name count} $hold_masters {
    puts [format "  %-24s %d" $name $count]
}
if {[info exists used]} {
    puts [format "  spare cells listed as hold buffers  %d (%s)" $spare_hold_count $::env(CHECK_USED)]
}
puts [format "hold share        %.2f%% of cell area (%.2f%% with the macros), limit %.1f%%" \
    $share $share_with_macros $limit]
if {$share >= $limit} {
    puts [format "FAIL hold buffers take %.2f%% of the cell area" $share]
    source [file join [file dirname [info script]] pending.tcl]
    if {"hold_share" in [pending_keys]} {
        puts "PENDING hold_share: listed in $::env(PENDING)"
        exit 0
    }
    exit 1
}
puts "PASS hold share"
exit 0
