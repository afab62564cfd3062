# The SRAM clock pins hang on the channel buffers at the mouths of their pin
# channels. Those buffers leave the register tree before it is built, and get
# a branch of their own from the clock port after it: a root buffer at the
# port, a trunk of repeaters down the channel mouths, and delay pads in front
# of each channel buffer, so that every SRAM clock pin arrives
# SRAM_CLOCK_ADVANCE ahead of the earliest register that captures its read
# data, at the slow corner.

# channel buffers that drive SRAM clock pins
proc sram_clock_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match channel_buffer_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach iterm [$output getITerms] {
            if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]
                    && [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# The channel buffers are kept from timing repair, so each edit lifts that
# for the moment.
proc reconnect_input {inst net} {
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    if {$net ne ""} {
        [$inst findITerm A] connect $net
    }
    $inst setDoNotTouch 1
}

proc detach_sram_clock_buffers {} {
    set count 0
    foreach inst [sram_clock_buffers] {
        reconnect_input $inst ""
        incr count
    }
    puts "SRAM clock branch: $count channel buffers taken off the clock for the register tree"
}

proc place_branch_cell {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}

# a buffer between NET and the input of INST, named NAME and placed at X Y
proc insert_before {inst net name master x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    reconnect_input $inst $output
    place_branch_cell $buffer $x $y
    return $buffer
}

# earliest slow-corner arrival at the registers that capture the read data
# of the SRAMs behind a channel buffer
proc channel_capture {buffer} {
    set earliest ""
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        regexp {^([AB])_CLK$} [[$iterm getMTerm] getName] -> port
        set outputs [get_pins -quiet "[[$iterm getInst] getName]/${port}_DOUT*"]
        if {![llength $outputs]} {
            continue
        }
        foreach end [get_fanout -from $outputs -endpoints_only] {
            set clock_pin [get_pins -quiet "[get_full_name [get_property $end instance]]/CLK"]
            if {$clock_pin eq ""} {
                continue
            }
            set time [clock_arrival $clock_pin slow]
            if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
                set earliest $time
            }
        }
    }
    return $earliest
}

# latest slow-corner arrival at the SRAM clock pins behind a channel buffer
proc channel_arrival {buffer} {
    set latest ""
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set time [clock_arrival $pin slow]
            if {$time ne "" && ($latest eq "" || $time > $latest)} {
                set latest $time
            }
        }
    }
    return $latest
}

proc build_sram_clock_branch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    set root_master [$db findMaster $::env(SRAM_CLOCK_ROOT_CELL)]
    set trunk_master [$db findMaster $::env(SRAM_CLOCK_TRUNK_CELL)]
    set pad_master [$db findMaster $::env(SRAM_CLOCK_PAD_CELL)]
    set step [expr {$::env(SRAM_CLOCK_TRUNK_STEP) * $dbu}]
    set advance $::env(SRAM_CLOCK_ADVANCE)

    # channel buffers from the clock port's edge down
    set buffers [lsort -command {apply {{a b} {
        expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} [sram_clock_buffers]]
    set xs [lmap buffer $buffers {lindex [$buffer getLocation] 0}]
    set trunk_x [expr {[tcl::mathfunc::min {*}$xs] - 20 * $dbu}]

    # root buffer inside the core below the port
    set port [$block findBTerm clk]
    set port_box [$port getBBox]
    set port_net [$port getNet]
    set root [odb::dbInst_create $block $root_master sram_clock_root]
    set net [odb::dbNet_create $block sram_clock_root_net]
    $net setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $net
    set top [expr {[$port_box yMin] - 30 * $dbu}]
    place_branch_cell $root [expr {([$port_box xMin] + [$port_box xMax]) / 2}] $top

    # trunk: a repeater each step, each tap on the segment above it
    set repeater_y [expr {$top - $step}]
    set count 0
    foreach buffer $buffers {
        set y [lindex [$buffer getLocation] 1]
        while {$y < $repeater_y - $step / 2} {
            set repeater [odb::dbInst_create $block $trunk_master sram_clock_trunk_$count]
            set next [odb::dbNet_create $block sram_clock_trunk_${count}_net]
            $next setSigType CLOCK
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $next
            place_branch_cell $repeater $trunk_x $repeater_y
            set net $next
            set repeater_y [expr {$repeater_y - $step}]
            incr count
        }
        reconnect_input $buffer $net
    }
    puts "SRAM clock branch: root at the clock port, $count trunk repeaters, [llength $buffers] channel buffers"

    # Each channel aims at its earliest capture register, which the branch
    # does not move.
    estimate_parasitics -placement
    set mean [mean_of [dict values [register_arrivals clk slow]]]
    set targets {}
    foreach buffer $buffers {
        set capture [channel_capture $buffer]
        if {$capture eq ""} {
            utl::error FLW 920 "no register captures the read data behind [$buffer getName]"
        }
        dict set targets $buffer [expr {$capture - $advance}]
        puts [format "SRAM clock branch: %-18s earliest capture register %.3f ns, target %.3f ns" \
            [$buffer getName] $capture [dict get $targets $buffer]]
    }

    # Pads take each channel up to its target. The delay of a pad is taken
    # from the last round, so that two rounds settle.
    set pad_delay $::env(SRAM_CLOCK_PAD_DELAY)
    set pads 0
    for {set round 0} {$round < 3} {incr round} {
        set added 0
        foreach buffer $buffers {
            set late [channel_arrival $buffer]
            set short [expr {[dict get $targets $buffer] - $late}]
            set needed [expr {int(floor($short / $pad_delay + 0.5))}]
            if {$needed <= 0} {
                continue
            }
            lassign [$buffer getLocation] x y
            for {set n 0} {$n < $needed} {incr n} {
                set pad [insert_before $buffer [[$buffer findITerm A] getNet] sram_clock_pad_$pads $pad_master \
                    [expr {$x - (8 + 6 * $n) * $dbu}] [expr {$y + 6 * $dbu}]]
                incr pads
                incr added
            }
        }
        estimate_parasitics -placement
        puts "SRAM clock branch: round $round, $added pads"
        if {$added == 0} {
            break
        }
    }

    foreach buffer $buffers {
        set late [channel_arrival $buffer]
        puts [format "SRAM clock branch: %-18s arrival %.3f ns, %.3f ns ahead of its earliest capture register, %.3f ns of the mean" \
            [$buffer getName] $late [expr {[dict get $targets $buffer] + $advance - $late}] [expr {$mean - $late}]]
    }
}
