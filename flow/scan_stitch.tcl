# Scan chains by location after global placement: 16 chains on clk and one on
# pclk, never mixing clocks. A synchronizer's first stage is followed in its
# chain by its own second stage, so that its output still feeds that one
# flop alone, and no chain ends on it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band [expr {50 * [$block getDbUnitsPerMicron]}]

proc flop_inst {cell} {
    [ord::get_db_block] findInst [get_full_name $cell]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc cell_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$iterm getNet]
}

set domain {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [flop_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            dict set domain $inst $clock
        }
    }
}

# The driver behind any buffers, or PORT for an input port.
proc source_of {net} {
    while {true} {
        set source [driver $net]
        if {$source eq "NULL"} {
            return [expr {[llength [$net getBTerms]] ? "PORT" : "NULL"}]
        }
        if {![string match sg13g2_buf* [cell_of $source]]} {
            return $source
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
}

# Synchronizer first stages: data from the other clock, from an input port or
# a constant behind an asynchronous reset. Input registers of the window count
# too, which only keeps chains from ending on them.
set follower {}
set first_stages {}
dict for {inst clock} $domain {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
        continue
    }
    if {$source ne "PORT"} {
        set source_inst [$source getInst]
        set crossing [expr {[dict exists $domain $source_inst] && [dict get $domain $source_inst] ne $clock}]
        set constant [string match sg13g2_tie* [cell_of $source]]
        if {!$crossing && !$constant} {
            continue
        }
    }
    dict set first_stages $inst 1
    set q [[$inst findITerm Q] getNet]
    set loads [lsearch -all -inline -not [$q getITerms] [$inst findITerm Q]]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        set next [[lindex $loads 0] getInst]
        if {[dict exists $domain $next] && [dict get $domain $next] eq $clock} {
            dict set follower $inst $next
        }
    }
}
set followers {}
dict for {inst next} $follower {
    dict set followers $next 1
}

# one chain per clock in bands of 50 um from the north, alternating direction
proc chain_order {insts core band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {([$core yMax] - $y) / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$bterm getNet]
}

# the input net behind the buffers of a scan_in port
proc scan_input {name} {
    set net [port_net $name]
    while {[llength [$net getITerms]] == 1 && [string match sg13g2_buf* [cell_of [lindex [$net getITerms] 0]]]} {
        set net [output_net [[lindex [$net getITerms] 0] getInst] X]
    }
    return $net
}

# Moves a scan_out port, or its port buffer, from the tie cell that the RTL
# left on it to the end of the chain.
proc scan_output {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set sink $bterm
    set tied [port_net $name]
    set source [driver $tied]
    while {$source ne "NULL" && [string match sg13g2_buf* [cell_of $source]]} {
        set sink [[$source getInst] findITerm A]
        set tied [$sink getNet]
        set source [driver $tied]
    }
    $sink disconnect
    $sink connect $net
    if {$source ne "NULL" && [string match sg13g2_tie* [cell_of $source]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $tied
    }
}

proc stitch {flops chain} {
    set input [scan_input "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $input
        set input [output_net $inst Q]
    }
    scan_output "scan_out\[$chain\]" $input
    puts "scan chain $chain: [llength $flops] flops"
}

foreach {clock chains first} {clk 16 0 pclk 1 16} {
    set units {}
    foreach inst [chain_order [dict keys [dict filter $domain value $clock]] $core $band] {
        if {[dict exists $followers $inst]} {
            continue
        }
        set unit [list $inst]
        while {[dict exists $follower [lindex $unit end]]} {
            lappend unit [dict get $follower [lindex $unit end]]
        }
        lappend units $unit
    }
    set total [llength [concat {*}$units]]
    set chain $first
    set stitched 0
    set flops {}
    foreach unit $units {
        lappend flops {*}$unit
        set full [expr {$stitched + [llength $flops] >= $total * ($chain - $first + 1) / $chains}]
        if {$full && ![dict exists $first_stages [lindex $flops end]] && $chain < $first + $chains - 1} {
            stitch $flops $chain
            incr chain
            incr stitched [llength $flops]
            set flops {}
        }
    }
    if {[dict exists $first_stages [lindex $flops end]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    stitch $flops $chain
}

# A buffer at each scan port that meets a flop directly, as at every other
# port. These ports had no load when placement buffered the ports.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {![regexp {^scan_(in|out)\[} $name] || $net eq "NULL" || ![llength [$net getITerms]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf* [cell_of [lindex $iterms 0]]]} {
        continue
    }
    # the port keeps its own net and the chain moves to a new one, so that
    # netlist writers never name an inner net like a port
    set base [string map {[ _ ] {}} $name]_port
    set buffer [odb::dbInst_create $block $buffer_master ${base}_buffer]
    set inner_net [odb::dbNet_create $block ${base}_inner]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}

set open 0
dict for {inst clock} $domain {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        incr open
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
        incr open
    }
}
if {$open} {
    utl::error FLW 930 "$open scan flops are on no chain"
}
