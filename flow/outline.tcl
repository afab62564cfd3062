# The outline is release 1.1's (DIE_SIZE), since release 2.0 drops into its
# slot. The starting utilization counts the cells as the scan swap leaves them
# (without the buffers that the floorplan step removes, and with a tie cell for
# each tied pin) and the macros, and is reported against TARGET_UTILIZATION,
# from which that outline was derived.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
        continue
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        set area [expr {$area * max(1, $loads)}]
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
        set scan_master [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
        set scan_growth [expr {$scan_growth + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu - $area}]
    }
}

set margin_x [expr {round($::env(FLOORPLAN_MARGIN) / 0.48) * 0.48}]
set margin_y [expr {round($::env(FLOORPLAN_MARGIN) / 3.78) * 3.78}]
lassign $::env(DIE_SIZE) die_width die_height
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
set die_mm2 [expr {$die_width * $die_height / 1e6}]
set utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2, aspect %.3f)" \
    $core_width $core_height $die_width $die_height $die_mm2 [expr {$die_height / $die_width}]]
puts [format "outline: starting utilization %.1f%%, against the %s%% that the outline was derived at" \
    $utilization $::env(TARGET_UTILIZATION)]
if {$die_mm2 > $::env(DIE_AREA_LIMIT)} {
    utl::error FLW 901 "die of $die_mm2 mm2 is over the limit of $::env(DIE_AREA_LIMIT) mm2"
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [format %.2f [expr {$die_width - $margin_x}]] [format %.2f [expr {$die_height - $margin_y}]]]
