# Clock tree figures of a saved stage: register arrivals of each clock, the
# SRAM clock pins against the mean and against the advance that their read
# paths need, the port registers, and skew and hold between the gated
# branches of consecutive window stages.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_measure.tcl]
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
    read_spef -corner slow $::env(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef
} elseif {$::env(TIMING_STAGE) eq "6_final"} {
    read_corner_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}

# registers of each clock
foreach scene {slow fast} {
    foreach clock {clk pclk} {
        set times [dict values [register_arrivals $clock $scene]]
        set mean($clock,$scene) [mean_of $times]
        puts [format "%-4s %-5s %6d registers, arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $clock $scene [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            $mean($clock,$scene) [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}

# strip spare flip-flops against the other registers of clk
foreach scene {slow fast} {
    set others {}
    set spares {}
    dict for {pin time} [register_arrivals clk $scene] {
        if {[string match spare_strip* $pin]} {
            lappend spares $time
        } else {
            lappend others $time
        }
    }
    if {[llength $spares]} {
        puts [format "strip spare flip-flops %-5s %d, arrival %.3f to %.3f ns, other registers %.3f to %.3f ns" $scene \
            [llength $spares] [tcl::mathfunc::min {*}$spares] [tcl::mathfunc::max {*}$spares] \
            [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
    }
}

# advance that each SRAM type's read path needs at the slow corner
if {[info exists ::env(SRAM_ADVANCE_TABLE)]} {
    set table_file $::env(SRAM_ADVANCE_TABLE)
} else {
    set table_file [file join [file dirname [info script]] sram_advance.txt]
}
set needed {}
set handle [open $table_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(RM_\S+) .* ([0-9.]+)$} $line -> macro figure]} {
        dict set needed $macro $figure
    }
}
close $handle
puts "SRAM advance needed, from $table_file: $needed"

# SRAM clock pins, ahead of the mean register arrival and of the earliest
# register that captures their read data, at the slow corner
set short 0
foreach scene {slow fast} {
    set advances {}
    dict for {pin time} [macro_arrivals clk $scene] {
        lappend advances [expr {$mean(clk,$scene) - $time}]
        if {$scene ne "slow"} {
            continue
        }
        set inst [get_property [get_pins $pin] instance]
        set macro [get_property [get_property $inst liberty_cell] name]
        regexp {/([AB])_CLK$} $pin -> port
        set outputs [get_pins -quiet "[get_full_name $inst]/${port}_DOUT*"]
        set captures {}
        if {[llength $outputs]} {
            foreach end [get_fanout -from $outputs -endpoints_only] {
                set clock_pin [get_pins -quiet "[get_full_name [get_property $end instance]]/CLK"]
                if {$clock_pin ne ""} {
                    lappend captures [clock_arrival $clock_pin slow]
                }
            }
        }
        set line [format "  %-45s %.3f ns, %.3f ns ahead" $pin $time [lindex $advances end]]
        if {![llength $captures] && $port eq "B"} {
            puts "$line, write port with no read data"
        } elseif {![llength $captures] || ![dict exists $needed $macro]} {
            puts "$line, FAIL: no capture register or no figure for $macro"
            incr short
        } else {
            set ahead [expr {[tcl::mathfunc::min {*}$captures] - $time}]
            set need [dict get $needed $macro]
            set verdict [expr {$ahead >= $need ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                incr short
            }
            puts [format "%s, %.3f ns ahead of the earliest of %d capture registers, %.3f needed: %s" \
                $line $ahead [llength $captures] $need $verdict]
        }
    }
    puts [format "SRAM clock pins %-5s %d pins, %.3f to %.3f ns ahead of the mean" $scene [llength $advances] \
        [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}
puts [format "SRAM clock advance: %s, %d pins short of their type's figure" [expr {$short ? "FAIL" : "PASS"}] $short]

# registers on port paths, against the mean (sign-off allows 3% of the period
# or 500 ps where there are macros)
set port_registers {}
foreach pin [get_fanout -from [get_ports {hdr_* scan_in*}] -endpoints_only] {
    set inst [get_property $pin instance]
    if {[get_property $pin direction] eq "input" && ![is_macro_pin $pin] && ![is_gate_pin $pin]} {
        dict set port_registers [get_full_name $inst] 1
    }
}
foreach pin [get_fanin -to [get_ports {vd_* scan_out*}] -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
}
foreach scene {slow fast} {
    set worst 0.0
    set worst_pin ""
    foreach inst [dict keys $port_registers] {
        set pin [get_pins -quiet "$inst/CLK"]
        if {$pin eq ""} {
            continue
        }
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set time [clock_arrival $pin $scene]
        if {$time ne "" && abs($time - $mean($clock,$scene)) > abs($worst)} {
            set worst [expr {$time - $mean($clock,$scene)}]
            set worst_pin $inst
        }
    }
    puts [format "port registers %-5s %d, farthest %+.3f ns from the mean of their clock (%s)" $scene \
        [dict size $port_registers] $worst $worst_pin]
}

report_window_stages

if {$short} {
    exit 1
}
