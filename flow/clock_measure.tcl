# Clock arrivals at the register pins, as the port budgets and the sign-off
# clock check count them: midway between early and late, at one corner.

proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# clock pins of the SRAMs, by name
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    get_pins $pins
}

proc is_macro_pin {pin} {
    string match RM_* [get_property [get_property [get_property $pin instance] liberty_cell] name]
}

proc is_gate_pin {pin} {
    string match sg13g2_*lgcp* [get_property [get_property [get_property $pin instance] liberty_cell] name]
}

# {pin arrival} of the flip-flops of a clock, without macros and clock gates
proc register_arrivals {clock scene} {
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[is_macro_pin $pin] || [is_gate_pin $pin]} {
            continue
        }
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
            dict set found [get_full_name $pin] $time
        }
    }
    return $found
}

proc macro_arrivals {clock scene} {
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[is_macro_pin $pin]} {
            dict set found [get_full_name $pin] [clock_arrival $pin $scene]
        }
    }
    return $found
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register clock pins below a clock net, through the buffers of the tree
proc clock_sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks_below [$output getNet]]
                }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# clock pins of the flip-flops behind a clock gate instance
proc gated_registers {gate} {
    set block [ord::get_db_block]
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        return {}
    }
    lsearch -all -inline -glob [clock_sinks_below [[$inst findITerm GCLK] getNet]] */CLK
}

# Gated branches of the window stages: the arrival of each stage's registers,
# then skew and the worst hold at the fast corner from one stage to the next.
proc report_window_stages {} {
    set stages {
        S0 u_ingress.u_s0_gate.u_cell
        S1 u_ingress.u_s1_gate.u_cell
        S2 u_ingress.u_s2_gate.u_cell
        S3 u_walker.u_s3_gate.u_cell
        S4 u_walker.u_s4_gate.u_cell
        S5 u_walker.u_s5_gate.u_cell
        S6 u_classify.u_s6_gate.u_cell
        S7 u_optwalk.u_gate_s7.u_cell
        S8 u_optwalk.u_gate_s8.u_cell
    }
    foreach {stage gate} $stages {
        set pins($stage) [gated_registers $gate]
        foreach scene {slow fast} {
            set times [lmap pin $pins($stage) {clock_arrival [get_pins $pin] $scene}]
            set branch($stage,$scene) [list [tcl::mathfunc::min {*}$times] [mean_of $times] [tcl::mathfunc::max {*}$times]]
        }
        puts [format "%s %-30s %4d registers, fast %.3f to %.3f ns, slow %.3f to %.3f ns" $stage $gate \
            [llength $pins($stage)] [lindex $branch($stage,fast) 0] [lindex $branch($stage,fast) 2] \
            [lindex $branch($stage,slow) 0] [lindex $branch($stage,slow) 2]]
    }
    set previous ""
    foreach {stage gate} $stages {
        if {$previous ne ""} {
            set launch [get_pins $pins($previous)]
            set capture [get_pins [lmap pin $pins($stage) {string map {/CLK /D} $pin}]]
            set paths [find_timing_paths -path_delay min -from $launch -to $capture -scenes fast -group_path_count 1]
            set slack "none"
            set skew ""
            if {[llength $paths]} {
                set path [lindex $paths 0]
                set slack [format %.3f [get_property $path slack]]
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                set skew [format %+.3f [expr {[clock_arrival [get_pins [string map {/D /CLK} $end]] fast]
                    - [clock_arrival [get_pins [regsub {/[A-Z]+$} $start /CLK]] fast]}]]
            }
            set missed [llength [find_timing_paths -path_delay min -from $launch -to $capture -scenes fast \
                -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
            puts [format "%s to %s: mean skew %+.3f ns (fast), %+.3f ns (slow); worst hold at fast %s ns, skew on it %s ns, %d under 0" \
                $previous $stage \
                [expr {[lindex $branch($stage,fast) 1] - [lindex $branch($previous,fast) 1]}] \
                [expr {[lindex $branch($stage,slow) 1] - [lindex $branch($previous,slow) 1]}] $slack $skew $missed]
        }
        set previous $stage
    }
}
