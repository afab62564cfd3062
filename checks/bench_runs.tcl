# The testbench runs of a design.json against a list of runs:
#   tclsh checks/bench_runs.tcl DESIGN_JSON LIST       compare
#   tclsh checks/bench_runs.tcl DESIGN_JSON LIST KEPT  compare, and each run of KEPT
#                                                      leads a run of DESIGN_JSON
#   tclsh checks/bench_runs.tcl -write DESIGN_JSON     print the runs as a list
package require json

proc list_of {path} {
    if {![file readable $path]} {
        puts "FAIL bench runs: cannot read '$path'"
        exit 1
    }
    set channel [open $path]
    set runs {}
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend runs $line
        }
    }
    close $channel
    return $runs
}

# A run keeps an older one when its tests begin with the older run's tests
# and its other plusargs are the same, so that the older tests still run
# first and from the same reset.
proc keeps {run older} {
    set tests {}
    set others {}
    foreach word $run {
        if {[string match +test=* $word]} {
            set tests [split [string range $word 6 end] ,]
        } else {
            lappend others $word
        }
    }
    set older_tests {}
    set older_others {}
    foreach word $older {
        if {[string match +test=* $word]} {
            set older_tests [split [string range $word 6 end] ,]
        } else {
            lappend older_others $word
        }
    }
    if {$others ne $older_others || [llength $older_tests] == 0} {
        return 0
    }
    return [expr {[lrange $tests 0 [llength $older_tests]-1] eq $older_tests}]
}

proc runs_of {path} {
    if {![file readable $path]} {
        puts "FAIL bench runs: cannot read '$path'"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} design]} {
        puts "FAIL bench runs: $path is not JSON"
        exit 1
    }
    if {![dict exists $design bench plusargs]} {
        puts "FAIL bench runs: $path has no bench plusargs"
        exit 1
    }
    return [dict get $design bench plusargs]
}

if {[lindex $argv 0] eq "-write"} {
    foreach run [runs_of [lindex $argv 1]] {
        puts $run
    }
    exit 0
}

lassign $argv design_file list_file kept_file
set runs [runs_of $design_file]
set expected [list_of $list_file]

set failures 0
foreach run $expected {
    if {$run ni $runs} {
        puts "FAIL bench runs: '$run' is missing from $design_file"
        incr failures
    }
}
foreach run $runs {
    if {$run ni $expected} {
        puts "FAIL bench runs: '$run' is not in $list_file"
        incr failures
    }
}
if {[llength $runs] != [llength $expected]} {
    puts "FAIL bench runs: $design_file has [llength $runs] runs, the list [llength $expected]"
    incr failures
}
if {$kept_file ne ""} {
    foreach older [list_of $kept_file] {
        set kept 0
        foreach run $runs {
            if {[keeps $run $older]} {
                set kept 1
            }
        }
        if {!$kept} {
            puts "FAIL bench runs: '$older' of $kept_file is kept by no run of $design_file"
            incr failures
        }
    }
}
if {$failures} {
    exit 1
}
if {$kept_file ne ""} {
    puts "PASS bench runs: the [llength $runs] runs of $design_file are those of $list_file and keep every run of $kept_file"
} else {
    puts "PASS bench runs: the [llength $runs] runs of $design_file are those of $list_file"
}
