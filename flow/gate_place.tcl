# Each clock gate stands at the middle of the flip-flops that it clocks, so
# that its branch starts at its logic and no gated trunk crosses the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {round($sum_x / $sinks)}]
    set new_y [expr {round($sum_y / $sinks)}]
    set distance [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    $inst setLocation $new_x $new_y
    incr moved
}
puts [format "clock gates: %d moved to the middle of their flip-flops, the farthest by %.1f um" $moved $farthest]
detailed_placement
