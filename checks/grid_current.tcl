# Run in openroad with CHECK_DEF, CHECK_LEFS (technology LEF first) and IR_DIR,
# the folder of NET.current.csv files that the sign-off IR step writes, in
# amperes for each segment or via between two nodes of the grid.

set tech_lef [lindex $::env(CHECK_LEFS) 0]
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bin [expr {10 * $units}]

# limits and minimum widths from the technology LEF
set limit [dict create]
set min_width [dict create]
set layer ""
set handle [open $tech_lef]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer eq ""} {
        continue
    } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set limit $layer $value
    } elseif {[regexp {^\s*DCCURRENTDENSITY} $line]} {
        puts "FAIL $layer: only a single DCCURRENTDENSITY value is read, not a table"
        exit 1
    } elseif {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width]} {
        dict set min_width $layer $width
    }
}
close $handle

proc level {layer} {
    [[ord::get_db_tech] findLayer $layer] getNumber
}

proc bins {x0 y0 x1 y1} {
    set keys {}
    for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
        for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
            lappend keys "$i,$j"
        }
    }
    return $keys
}

proc add_shape {kind layer x0 y0 x1 y1 {cuts 0}} {
    foreach key [bins $x0 $y0 $x1 $y1] {
        dict lappend ::shapes "$kind,$layer,$key" [list $x0 $y0 $x1 $y1 $cuts]
    }
}

proc cut_count {via} {
    if {[$via hasParams]} {
        set params [$via getViaParams]
        return [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
    }
    set cuts 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            incr cuts
        }
    }
    return $cuts
}

# Wires and vias of a supply net, and the supply pins of the macros on it.
# Vias are filed under their lower metal.
proc index_net {net} {
    set ::shapes [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                add_shape via [[$via getBottomLayer] getName] {*}$corners [cut_count $via]
            } else {
                add_shape wire [[$box getTechLayer] getName] {*}$corners
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] eq "ROUTING"} {
                add_shape wire [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
    }
}

proc contains {shape x y} {
    lassign $shape x0 y0 x1 y1
    expr {$x >= $x0 - 1 && $x <= $x1 + 1 && $y >= $y0 - 1 && $y <= $y1 + 1}
}

# Width across a wire segment: of the widest shape that holds both ends, else
# of one that holds its middle, else the layer's minimum.
proc segment_width {layer x0 y0 x1 y1} {
    set xm [expr {($x0 + $x1) / 2}]
    set ym [expr {($y0 + $y1) / 2}]
    set key "wire,$layer,[expr {$xm / $::bin}],[expr {$ym / $::bin}]"
    set best 0
    set middle 0
    if {[dict exists $::shapes $key]} {
        foreach shape [dict get $::shapes $key] {
            lassign $shape sx0 sy0 sx1 sy1
            if {$y0 == $y1} {
                set across [expr {$sy1 - $sy0}]
            } elseif {$x0 == $x1} {
                set across [expr {$sx1 - $sx0}]
            } else {
                set across [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
            }
            if {[contains $shape $x0 $y0] && [contains $shape $x1 $y1]} {
                set best [expr {max($best, $across)}]
            } elseif {[contains $shape $xm $ym]} {
                set middle [expr {max($middle, $across)}]
            }
        }
    }
    if {$best > 0} {
        return [list [expr {double($best) / $::units}] 1]
    }
    if {$middle > 0} {
        return [list [expr {double($middle) / $::units}] 1]
    }
    return [list [dict get $::min_width $layer] 0]
}

# cuts of the via between two nodes, or one cut when no via holds either node
proc via_cuts {lower x0 y0 x1 y1} {
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        set key "via,$lower,[expr {$x / $::bin}],[expr {$y / $::bin}]"
        if {![dict exists $::shapes $key]} {
            continue
        }
        foreach shape [dict get $::shapes $key] {
            if {[contains $shape $x $y] && [lindex $shape 4] > 0} {
                return [list [lindex $shape 4] 1]
            }
        }
    }
    return {1 0}
}

set files [lsort [glob -nocomplain [file join $::env(IR_DIR) *.current.csv]]]
if {![llength $files]} {
    puts "FAIL no *.current.csv in $::env(IR_DIR)"
    exit 1
}

set failed 0
foreach file $files {
    set net_name [string map {.current.csv ""} [file tail $file]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL $net_name is not a net of $::env(CHECK_DEF)"
        set failed 1
        continue
    }
    index_net $net

    set handle [open $file]
    gets $handle header
    if {![string match "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,*,Current" $header]} {
        puts "FAIL $file: unknown columns: $header"
        exit 1
    }
    set worst [dict create]
    set over {}
    set rows 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ","] layer0 x0 y0 layer1 x1 y1 amperes
        incr rows
        foreach name {x0 y0 x1 y1} {
            set $name [expr {round([set $name] * $units)}]
        }
        set milliamperes [expr {abs($amperes) * 1000.0}]
        if {$layer0 eq $layer1} {
            set layer $layer0
            lassign [segment_width $layer $x0 $y0 $x1 $y1] width found
            set density [expr {$milliamperes / $width}]
            set unit "mA/um"
        } else {
            set lower [expr {[level $layer0] < [level $layer1] ? $layer0 : $layer1}]
            set layer [[[[ord::get_db_tech] findLayer $lower] getUpperLayer] getName]
            lassign [via_cuts $lower $x0 $y0 $x1 $y1] cuts found
            set density [expr {$milliamperes / $cuts}]
            set unit "mA/cut"
        }
        if {![dict exists $limit $layer]} {
            puts "FAIL $layer has no DCCURRENTDENSITY in $tech_lef"
            exit 1
        }
        set ratio [expr {$density / [dict get $limit $layer]}]
        dict incr worst "$layer,rows"
        if {!$found} {
            dict incr worst "$layer,unmatched"
        }
        if {![dict exists $worst "$layer,ratio"] || $ratio > [dict get $worst "$layer,ratio"]} {
            dict set worst "$layer,ratio" $ratio
            dict set worst "$layer,text" [format "%.3g %s at (%.2f, %.2f)%s" $density $unit \
                [expr {double($x1) / $units}] [expr {double($y1) / $units}] [expr {$found ? "" : " unmatched"}]]
        }
        if {$ratio > 1.0} {
            lappend over [format "%s %s: %.3g %s at (%.2f, %.2f), limit %s" $net_name $layer $density $unit \
                [expr {double($x1) / $units}] [expr {double($y1) / $units}] [dict get $limit $layer]]
        }
    }
    close $handle

    puts "$net_name: $rows segments and vias from [file tail $file]"
    puts [format "  %-10s %8s %9s %8s  %s" layer rows unmatched worst "at"]
    foreach layer [lsort -command {apply {{a b} {expr {[level $a] - [level $b]}}}} [dict keys $limit]] {
        if {![dict exists $worst "$layer,rows"]} {
            continue
        }
        set unmatched [expr {[dict exists $worst "$layer,unmatched"] ? [dict get $worst "$layer,unmatched"] : 0}]
        puts [format "  %-10s %8d %9d %7.1f%%  %s (limit %s)" $layer [dict get $worst "$layer,rows"] $unmatched \
            [expr {100.0 * [dict get $worst "$layer,ratio"]}] [dict get $worst "$layer,text"] [dict get $limit $layer]]
    }
    foreach line [lrange $over 0 19] {
        puts "FAIL $line"
    }
    if {[llength $over]} {
        puts "FAIL $net_name: [llength $over] segments and vias over their limit"
        set failed 1
    }
}
puts [expr {$failed ? "FAIL grid current" : "PASS grid current"}]
exit $failed
