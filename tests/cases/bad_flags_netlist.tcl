# deliberate bad input: a copy of the release 1.1 netlist with the D pin of
# u_policy.s11_valid moved from s10_valid to s10_record, and the first cell
# of the patch named without the prefix
#   tclsh tests/cases/bad_flags_netlist.tcl IN.v OUT.v
lassign $argv in_file out_file
set channel [open $in_file]
set text [read $channel]
close $channel

set moved [regsub {(\\u_policy\.s11_valid\$_DFF_PP0_\s*\([^;]*\.D\()\\u_policy\.s10_valid\s*\)} $text \
    {\1\\u_policy.s10_record )} text]
set renamed [regsub {\n(\s*sg13g2_\w+\s+)flags_eco_\S+} $text "\n\\1renamed_patch_cell" text]
if {$moved != 1 || $renamed != 1} {
    puts "bad input not made: $moved pins moved, $renamed cells renamed"
    exit 1
}
set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
