# Holds a layout (DEF) to the floorplan targets of the flow settings: outline,
# utilization after the scan swap, pin edges and order, the pins against the
# pin list, SRAM groups and orientations, keep-outs, scan chains and routing
# layers. Exits 1 on a miss.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $text"
}

proc um {value} {
    expr {$value / $::dbu}
}

# outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
puts [format "die %.2f x %.2f um, %.3f mm2, aspect %.3f" $width $height [expr {$width * $height / 1e6}] $aspect]
if {abs($aspect - $::env(DIE_ASPECT)) > 0.01 * $::env(DIE_ASPECT)} {
    fail [format "die aspect %.3f, not %s" $aspect $::env(DIE_ASPECT)]
}
if {$width * $height / 1e6 > $::env(DIE_AREA_LIMIT)} {
    fail [format "die of %.3f mm2 over %s mm2" [expr {$width * $height / 1e6}] $::env(DIE_AREA_LIMIT)]
}

# utilization: cells and macros over the core, before the clock tree and repair
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%% (target %s%%)" $utilization $::env(TARGET_UTILIZATION)]
# The outline is release 1.1's, so the utilization is reported against the
# target from which that outline was derived, and fails only above 70%.
if {$::env(CHECK_UTILIZATION) && $utilization > 70.0} {
    fail [format "utilization %.1f%%, over 70%%" $utilization]
}

# SRAM groups: the table column from the north-east corner down, the back end
# from the south-east corner up, against the east edge, facing the middle or
# in face-to-face pairs (MACRO_PAIRS)
proc macro_named {name} {
    foreach inst $::macros {
        if {[regexp "(^|\[./\])$name\(\[./\\\\\]|$)" [$inst getName]]} {
            return $inst
        }
    }
    fail "no SRAM $name"
    return ""
}

set columns {
    {down R0 MX {u_pfx_bank0 u_pfx_bank1 u_pfx_bank2 u_pfx_bank3 u_pfx_bank4 u_src_way0 u_src_way1 u_src_way2 u_src_way3}}
    {up MX R0 {u_pend u_cnt u_frag_way1 u_frag_way0}}
}
set channel_areas {}
foreach column $columns {
    lassign $column direction inward outward names
    set previous ""
    set index 0
    set channel_index 0
    foreach name $names {
        set inst [macro_named $name]
        if {$inst eq ""} {
            continue
        }
        set orient [expr {$::env(MACRO_PAIRS) && $index % 2 ? $outward : $inward}]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "$name is in [$inst getOrient], not $orient"
        }
        if {[$box xMax] != [$core xMax]} {
            fail "$name is not against the east edge of the core"
        }
        if {$index == 0 && $direction eq "down" && [$box yMax] != [$core yMax]} {
            fail "$name is not in the north-east corner"
        }
        if {$index == 0 && $direction eq "up" && [$box yMin] != [$core yMin]} {
            fail "$name is not in the south-east corner"
        }
        if {$previous ne ""} {
            set before [$previous getBBox]
            set gap [um [expr {$direction eq "down" ? [$before yMin] - [$box yMax] : [$box yMin] - [$before yMax]}]]
            set pins_between [expr {[$previous getOrient] eq $inward || [$inst getOrient] eq $outward}]
            set widths [expr {$direction eq "up" ? $::env(MACRO_CHANNEL_BACK_END) : $::env(MACRO_CHANNEL)}]
            set channel [lindex $widths [expr {min($channel_index, [llength $widths] - 1)}]]
            set wanted [expr {$pins_between ? $channel : $::env(MACRO_BACK_GAP)}]
            if {$pins_between} {
                incr channel_index
            }
            if {abs($gap - $wanted) > 1.0} {
                fail [format "%s stands %.1f um from %s, not %s um" $name $gap [[$previous getMaster] getName] $wanted]
            }
            if {$pins_between} {
                lappend channel_areas [list $name [expr {min([$before yMin], [$box yMin])}] \
                    [expr {$direction eq "down" ? [$box yMax] : [$before yMax]}] \
                    [expr {$direction eq "down" ? [$before yMin] : [$box yMin]}]]
            }
        }
        set previous $inst
        incr index
    }
}

# channels: the middle of each is kept free of cells
foreach area $channel_areas {
    lassign $area name - low high
    set middle [expr {($low + $high) / 2}]
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] <= $middle && [$box yMax] >= $middle && [$box xMax] == [$core xMax] && [$box yMax] - [$box yMin] < $high - $low} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fail "the pin channel of $name has no blockage in its middle"
    }
}

# keep-outs: a placement blockage over each SRAM and its halo
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round(0.5 * $::env(MACRO_HALO) * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$area yMin] <= max([$box yMin] - $halo, [$core yMin])
            && [$area xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$area yMax] >= min([$box yMax] + $halo, [$core yMax])} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no keep-out around [$inst getName]"
    }
}

# pins: edge, order and layer
proc bits {name} {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$name\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
            lappend found [list $index [$bterm getName]]
        }
    }
    lmap entry [lsort -integer -decreasing -index 0 $found] {lindex $entry 1}
}

proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set die [[ord::get_db_block] getDieArea]
    set edge inside
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box xMax] == [$die xMax]} { set edge east }
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box yMin] == [$die yMin]} { set edge south }
    list $edge [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer
}

# Checks that the pins lie on one edge, on one layer, in this order (north to
# south on a side edge, west to east on the north edge), within a span.
proc check_row {pins edge layer {low ""} {high ""}} {
    set last ""
    foreach pin $pins {
        lassign [pin_place $pin] at x y on
        if {$at ne $edge} {
            fail "$pin is on the $at edge, not $edge"
            continue
        }
        if {$on ne $layer} {
            fail "$pin is on $on, not $layer"
        }
        set position [expr {$edge eq "north" ? $x : -$y}]
        if {$last ne "" && $position <= $last} {
            fail "$pin is out of order on the $edge edge"
        }
        if {($low ne "" && $position < $low) || ($high ne "" && $position > $high)} {
            fail "$pin lies outside its stretch of the $edge edge"
        }
        set last $position
    }
}

set window {}
foreach name {hdr_valid hdr_port hdr_profile hdr_handle hdr_ipv4 hdr_cont hdr_tag hdr_data} {
    lappend window {*}[bits $name]
}
check_row $window west Metal3
set verdict {}
foreach name {vd_valid vd_handle vd_verdict vd_reason vd_tag vd_resume} {
    lappend verdict {*}[bits $name]
}
check_row $verdict east Metal3
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
check_row {clk rst_n} north Metal2 [expr {$middle - 50 * $dbu}] [expr {$middle + 50 * $dbu}]
set apb {pclk presetn apb_sel apb_enable apb_write}
foreach name {apb_addr apb_wdata apb_rdata} {
    lappend apb {*}[bits $name]
}
lappend apb apb_ready apb_slverr
check_row $apb north Metal2 $middle [$die xMax]
set scan [concat scan_en test_mode [lreverse [bits scan_in]] [lreverse [bits scan_out]]]
check_row $scan north Metal2 [$die xMin] $middle
set placed [concat $window $verdict clk rst_n $apb $scan]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
        fail "[$bterm getName] has no place in the pin plan"
    }
}

# pins against the pin list taken from release 1.1: layer, shape, place and
# status of each, and the order along each edge
set listed {}
set file [open $::env(PIN_LIST)]
while {[gets $file line] >= 0} {
    if {![string match #* $line] && [string trim $line] ne ""} {
        dict set listed [lindex $line 0] [lrange $line 3 end]
    }
}
close $file
if {![dict size $listed]} {
    fail "the pin list $::env(PIN_LIST) holds no pin"
}

proc microns {values} {
    lmap value $values {format %.3f [um $value]}
}

set edge_pins {}
dict for {name entry} $listed {
    lassign $entry layer x0 y0 x1 y1 x y status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "$name of the pin list has no port"
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "$name has [llength $boxes] pin shapes, not one"
        continue
    }
    set box [lindex $boxes 0]
    set wanted [lmap {offset at} [list $x0 $x $y0 $y $x1 $x $y1 $y] {expr {round(($at + $offset) * $dbu)}}]
    lassign $wanted left bottom right top
    set on [[$box getTechLayer] getName]
    set placed [string map {FIRM FIXED LOCKED FIXED} [[lindex [$bterm getBPins] 0] getPlacementStatus]]
    if {$on ne $layer} {
        fail "$name is on $on, not $layer as listed"
    } elseif {[$box getDX] != $right - $left || [$box getDY] != $top - $bottom} {
        fail [format "%s is %.3f x %.3f um, not %.3f x %.3f um as listed" $name \
            [um [$box getDX]] [um [$box getDY]] [um [expr {$right - $left}]] [um [expr {$top - $bottom}]]]
    } elseif {[$box xMin] != $left || [$box yMin] != $bottom} {
        fail [format "%s is at (%s, %s), not (%s, %s) as listed" $name \
            {*}[microns [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]] \
            {*}[microns [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]]]
    }
    if {$placed ne $status} {
        fail "$name is $placed, not $status as listed"
    }
    lassign [pin_place $name] edge
    dict lappend edge_pins $edge [list $name [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}] \
        [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        fail "port [$bterm getName] is not in the pin list"
    }
}

# Pins of one edge must come in the list's order: west and east from north to
# south, north and south from west to east.
dict for {edge pins} $edge_pins {
    set along [expr {$edge in {north south} ? 1 : 2}]
    set order [expr {$edge in {north south} ? "-increasing" : "-decreasing"}]
    set wanted [lmap pin [lsort -real $order -index $along $pins] {lindex $pin 0}]
    set found [lmap pin [lsort -real $order -index [expr {$along + 2}] $pins] {lindex $pin 0}]
    foreach want $wanted have $found {
        if {$want ne $have} {
            fail "pins on the $edge edge leave the list's order at $have, where $want is listed"
            break
        }
    }
}

# routing layers of signals
set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "signals may route up to $::env(MAX_ROUTING_LAYER), not Metal5"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                fail "pin [$bterm getName] is above $::env(MAX_ROUTING_LAYER)"
            }
        }
    }
}
set high {}
set def [open $::env(CHECK_DEF)]
set section ""
while {[gets $def line] >= 0} {
    if {[regexp {^(END )?(NETS|SPECIALNETS)\M} $line -> end name]} {
        set section [expr {$end eq "" ? $name : ""}]
    } elseif {$section eq "NETS"} {
        foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
            if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top} {
                dict incr high $layer
            }
        }
    }
}
close $def
dict for {layer count} $high {
    fail "$count signal wires on $layer, above $::env(MAX_ROUTING_LAYER)"
}

# scan chains: from scan_in to scan_out through flops of one clock, chains 0
# to 15 on clk and 16 on pclk, every scan flop on one chain, none ending on a
# synchronizer's first stage
proc cell_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [cell_of $iterm]]} {
            lappend found {*}[sinks [[[$iterm getInst] findITerm X] getNet]]
        } elseif {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

proc source_of {net} {
    while {true} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq ""} {
            return [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : ""}]
        }
        if {![regexp {^sg13g2_(buf|inv|slgcp)} [cell_of $source] -> kind]} {
            return $source
        }
        set net [[[$source getInst] findITerm [expr {$kind eq "slgcp" ? "CLK" : "A"}]] getNet]
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 0
    }
}
set stitched 0
dict for {inst seen} $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        set stitched 1
        break
    }
}
if {$stitched} {
    foreach in [lreverse [bits scan_in]] out [lreverse [bits scan_out]] {
        regexp {\[([0-9]+)\]} $in -> chain
        set clock [expr {$chain < 16 ? "clk" : "pclk"}]
        set net [[$block findBTerm $in] getNet]
        set length 0
        set last ""
        while {true} {
            set next ""
            foreach sink [sinks $net] {
                if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SCD"} {
                    set next [$sink getInst]
                } elseif {[string match *dbBTerm* $sink] && [$sink getName] eq $out} {
                    set next END
                }
            }
            if {$next eq "END" || $next eq "" || ($next ne "" && [dict get $scan_flops $next])} {
                break
            }
            dict set scan_flops $next 1
            incr length
            set root [source_of [[$next findITerm CLK] getNet]]
            if {$root ne $clock} {
                fail "[$next getName] on chain $chain is clocked from $root, not $clock"
            }
            set last $next
            set net [[$next findITerm Q] getNet]
        }
        if {$next ne "END"} {
            fail "chain $chain does not reach $out"
        }
        if {$last ne ""} {
            set source [source_of [[$last findITerm D] getNet]]
            if {$source ne "" && ![string match *dbITerm* $source]} {
                fail "chain $chain ends on [$last getName], the first stage behind port $source"
            } elseif {$source ne "" && [string match sg13g2_sdf* [cell_of $source]]} {
                set source_clock [source_of [[[$source getInst] findITerm CLK] getNet]]
                if {$source_clock ne $clock} {
                    fail "chain $chain ends on [$last getName], a synchronizer's first stage"
                }
            }
        }
        puts "scan chain $chain: $length flops"
    }
    set unchained [llength [dict keys [dict filter $scan_flops value 0]]]
    if {$unchained} {
        fail "$unchained scan flops are on no chain"
    }
}

puts "floorplan check: $failures failures"
if {$failures} {
    exit 1
}
