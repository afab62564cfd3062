# A corner's timing model in a small wrapper against the routed block with its
# extraction, under the same constraints. HANDOFF_SIDE is flat, then model,
# which also writes the summary.
source $::env(FLOW_SCRIPTS)/handoff/corners.tcl
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set folder $::env(HANDOFF_COMPARE)

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# Port delays count from the clock edge at the port, because the registers
# that the budgets refer to are not in the model.
if {$side eq "flat"} {
    set text [read_text $::env(HANDOFF_MODEL_SDC)]
    regsub -all -line {^current_design .*$} $text "" text
    regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $text "" text
    write_text $folder/rag_guard_compare.sdc $text

    read_corner_libraries $corner
    read_db $::env(HANDOFF_ODB)
    quietly [list read_spef $::env(HANDOFF_SPEF)]
} else {
    read_lef $::env(HANDOFF_TECH_LEF)
    read_lef $::env(HANDOFF_LEF)
    read_liberty $::env(HANDOFF_MODEL)

    # wrapper with the block's ports
    set declarations {}
    set names {}
    foreach line [split [read_text $::env(HANDOFF_NETLIST)] \n] {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations [string trimright $line]
            lappend names $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    set connections [lmap name $names { string cat ".$name" "($name)" }]
    write_text $folder/rag_guard_wrap.v [join [list \
        "module rag_guard_wrap ([join $names {, }]);" \
        {*}$declarations \
        " rag_guard u_block ([join $connections {, }]);" \
        "endmodule" ""] \n]
    read_verilog $folder/rag_guard_wrap.v
    link_design rag_guard_wrap
}
quietly [list read_sdc $folder/rag_guard_compare.sdc]

# setup at the window and APB inputs, clock to output at the verdict and APB
proc port_times {derate} {
    set lines {}
    foreach port [get_ports {hdr_* apb_* vd_*}] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set end [lindex [find_timing_paths -from $port -path_delay max] 0]
            if {$end eq ""} continue
            set start [lindex [get_property $end points] 0]
            set time [expr {[get_property $start arrival] + [get_property $end slack]}]
        } else {
            set end [lindex [find_timing_paths -to $port -path_delay max] 0]
            if {$end eq ""} continue
            set time [get_property $end arrival]
        }
        lappend lines [join [list $derate $name [format %.4f $time]] \t]
    }
    return $lines
}
set lines [port_times ocv]
unset_timing_derate
lappend lines {*}[port_times none]
write_text $folder/$side.tsv [join $lines \n]\n
if {$side eq "model"} {
    # summary
    foreach origin {flat model} {
        foreach line [split [string trim [read_text $folder/$origin.tsv]] \n] {
            lassign [split $line \t] derate name time
            dict set times $derate $name $origin $time
        }
    }
    set groups {
        hdr_* input "window inputs, latest arrival that meets setup" min
        apb_* input "APB inputs, latest arrival that meets setup" min
        vd_* output "verdict outputs, clock to output" max
        apb_* output "APB outputs, clock to output" max
    }
    set rows {}
    foreach derate {ocv none} {
        foreach {pattern direction label worst} $groups {
            set flat {}
            set model {}
            set count 0
            set largest 0.0
            set largest_port ""
            set one_sided {}
            dict for {name sides} [dict get $times $derate] {
                if {![string match $pattern $name] || [get_property [get_ports $name] direction] ne $direction} continue
                if {[dict size $sides] != 2} {
                    lappend one_sided $name
                    continue
                }
                incr count
                lappend flat [dict get $sides flat]
                lappend model [dict get $sides model]
                set difference [expr {[dict get $sides model] - [dict get $sides flat]}]
                if {abs($difference) > abs($largest)} {
                    set largest $difference
                    set largest_port $name
                }
            }
            if {!$count || [llength $one_sided]} {
                error "$label: $count ports timed on both sides, one side only: [lrange $one_sided 0 4]"
            }
            set flat_worst [tcl::mathfunc::$worst {*}$flat]
            set model_worst [tcl::mathfunc::$worst {*}$model]
            set figures [lmap value [list $flat_worst $model_worst [expr {$model_worst - $flat_worst}] $largest] {
                expr {round($value * 1000) / 1000.0}
            }]
            lappend rows [format "%-4s  %-50s %5d  %8.3f  %8.3f  %8.3f  %8.3f  %s" $derate $label $count {*}$figures \
                $largest_port]
        }
    }
    set header [format "%-4s  %-50s %5s  %8s  %8s  %8s  %8s  %s" derate group ports flat model worst "one port" "at port"]
    write_text $folder/summary.txt [join [list $header {*}$rows] \n]\n
    puts [read_text $folder/summary.txt]
}
