# A technology LEF whose Metal3 has lost its capacitance entries, for the kit
# update: tclsh tests/cases/bad_kit_lef.tcl TECH_LEF OUT_LEF
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set layer ""
set kept {}
set removed 0
foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line]} {
        set layer ""
    }
    if {$layer eq "Metal3" && [regexp -nocase {capacitance} $line]} {
        incr removed
        continue
    }
    lappend kept $line
}
if {$removed != 2} {
    puts "expected two capacitance entries on Metal3 in $source, found $removed"
    exit 1
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $kept \n]
close $channel
