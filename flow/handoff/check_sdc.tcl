source $::env(FLOW_SCRIPTS)/handoff/corners.tcl
source $::env(FLOW_SCRIPTS)/handoff/sdc_figures.tcl
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK)
set faults {}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# stands alone, and says what it belongs to
set text [read_text $sdc]
set expected "# rag_guard, $mode mode: constraints of the $::env(HANDOFF_VARIANT) database"
if {[string first $expected $text] != 0} {
    lappend faults "$sdc does not begin with '$expected'"
}
foreach line [lsearch -all -inline -regexp [split $text \n] {^\s*source\s|clock_arrival|/opt/signoff}] {
    lappend faults "$sdc: $line"
}

# the same constraints in a fresh session
define_corners {*}[dict keys $corner_libraries]
foreach corner [dict keys $corner_libraries] {
    read_corner_libraries $corner $corner
}
read_db $::env(HANDOFF_ODB)
foreach corner [dict keys $corner_libraries] {
    quietly [list read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$corner.spef]
}
if {[catch {quietly [list read_sdc $sdc]} error]} {
    lappend faults $error
}
write_sdc -digits 6 $work/rag_guard_$mode.reread.written.sdc
write_figures $work/rag_guard_$mode.reread.figures

# every endpoint timed
set again [split [string trim [read_text $work/rag_guard_$mode.reread.figures]] \n]
foreach line [lsearch -all -inline -regexp $again {^unconstrained }] {
    lappend faults "unconstrained endpoint [lindex $line 1]"
}

set first [split [string trim [read_text $work/rag_guard_$mode.figures]] \n]
set again [split [string trim [read_text $work/rag_guard_$mode.reread.figures]] \n]
foreach line $first {
    puts "  $line"
}
foreach line $first {
    if {$line ni $again} {
        lappend faults "first session only: $line"
    }
}
foreach line $again {
    if {$line ni $first} {
        lappend faults "fresh session only: $line"
    }
}
set first [lsearch -all -inline -not -regexp [split [read_text $work/rag_guard_$mode.written.sdc] \n] {^#}]
set again [lsearch -all -inline -not -regexp [split [read_text $work/rag_guard_$mode.reread.written.sdc] \n] {^#}]
if {$first ne $again} {
    lappend faults "the fresh session writes other constraints back"
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "FAIL  $fault"
    }
    error "[llength $faults] faults in $sdc"
}
puts "PASS  $sdc stands alone and reads back with the same constraints"
