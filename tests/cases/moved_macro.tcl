# deliberate bad input: a copy of a layout with the counter SRAM moved 10 um east
#   tclsh tests/cases/moved_macro.tcl IN.def OUT.def
lassign $argv in_file out_file
set input [open $in_file]
set output [open $out_file w]
set moved 0
while {[gets $input line] >= 0} {
    if {!$moved && [regexp {^(\s*-\s+u_counters\S*\s+RM_IHPSG13_2P\S+.*\+\s+FIXED\s+\(\s*)(-?\d+)(.*)$} $line -> head x tail]} {
        set line "$head[expr {$x + 10000}]$tail"
        set moved 1
    }
    puts $output $line
}
close $input
close $output
if {!$moved} {
    puts "no counter SRAM placement found in $in_file"
    exit 1
}
