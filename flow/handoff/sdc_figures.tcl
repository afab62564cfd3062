# Figures by which two sessions' constraints are compared: commands of the
# written SDC, unconstrained endpoints, and worst slack at each corner.
proc sdc_figures {written} {
    set file [open $written]
    set text [read $file]
    close $file
    regsub -all {\\\n\s*} $text { } text
    set commands {}
    foreach line [split $text \n] {
        if {[regexp {^([a-z_]+)\s} $line -> command]} {
            dict incr commands $command
        }
    }
    set figures {}
    dict for {command count} [lsort -stride 2 -index 0 $commands] {
        lappend figures "command $command $count"
    }

    # An input port that drives nothing is no endpoint. A pin that only a
    # set_max_delay from an asynchronous port bounds, such as a reset
    # synchronizer's first stage, is timed all the same, though check_setup
    # lists it.
    tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints}
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            continue
        }
        set pin [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
        if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
            continue
        }
        lappend figures "unconstrained $name"
    }

    foreach corner [dict keys $::corner_libraries] {
        foreach side {max min} {
            set worst ""
            foreach end [find_timing_paths -path_delay $side -scenes $corner] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend figures "slack $side $corner [format %.4f $worst]"
        }
    }
    return $figures
}

proc write_figures {path} {
    set file [open $path w]
    puts $file [join [sdc_figures [file rootname $path].written.sdc] \n]
    close $file
}
