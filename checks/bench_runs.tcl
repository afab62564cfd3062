# The testbench runs of a design.json against a list of runs:
#   tclsh checks/bench_runs.tcl DESIGN_JSON LIST       compare
#   tclsh checks/bench_runs.tcl -write DESIGN_JSON     print the runs as a list
package require json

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

lassign $argv design_file list_file
set runs [runs_of $design_file]
if {![file readable $list_file]} {
    puts "FAIL bench runs: cannot read '$list_file'"
    exit 1
}
set channel [open $list_file]
set expected {}
foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lappend expected $line
    }
}
close $channel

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
if {$failures} {
    exit 1
}
puts "PASS bench runs: the [llength $runs] runs of $design_file are those of $list_file"
