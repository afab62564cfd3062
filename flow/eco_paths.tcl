# Setup and hold of the paths through the cells that an ECO wired, in every
# mode at every corner, from the sign-off extraction. One line a path group:
# mode corner group setup_slack hold_slack (ns; "none" where no path is timed).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_PATHS_ODB)
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(ECO_PATHS_SPEF_[string toupper $corner])
}
cd $::env(ECO_PATHS_ROOT)
set ::clock_tree_built 1

# path groups: a name and the pins that its paths pass
set groups {}
foreach line [split [string trim $::env(ECO_PATHS_GROUPS)] ";"] {
    lappend groups [lindex $line 0] [lrange $line 1 end]
}

proc slack_through {pins kind corner} {
    set worst ""
    foreach pin $pins {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set out [open $::env(ECO_PATHS_OUT) w]
puts $out [join {mode corner group setup_ns hold_ns} "\t"]
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner {slow typ fast} {
        foreach {name pins} $groups {
            set line [list $mode $corner $name [slack_through $pins max $corner] [slack_through $pins min $corner]]
            puts $out [join $line "\t"]
            puts [join $line "\t"]
        }
    }
}
close $out
