source $::env(FLOW_SCRIPTS)/handoff/corners.tcl
set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)

read_corner_libraries $corner
read_db $::env(HANDOFF_ODB)
quietly [list read_sdc $::env(HANDOFF_WORK)/rag_guard_${corner}_model.sdc]
set file [open $model]
set text [read $file]
close $file

# every port in the model, with arcs wherever the block times a path
set faults {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set at [string first "pin(\"$name\")" $text]
    if {$at < 0} {
        lappend faults "no pin $name"
        continue
    }
    set body [string range $text $at [string first "\n    \}\n" $text $at]]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $side $port -path_delay max]] && [string first "timing()" $body] < 0} {
        lappend faults "$name has no arc"
    }
    foreach {pattern arc} {hdr_* setup_rising vd_* rising_edge} {
        if {[string match $pattern $name] && [string first "timing_type : $arc" $body] < 0} {
            lappend faults "$name has no $arc arc"
        }
    }
}
foreach fault [lrange $faults 0 9] {
    puts "FAIL  $fault"
}
if {[llength $faults]} {
    error "$model: [llength $faults] faults"
}
puts "PASS  $model: [llength [get_ports *]] pins, with arcs wherever the block times a path"
