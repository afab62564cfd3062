# A layout in which one spare NAND2 has its A input on a signal net (the Q
# of its group's first flip-flop), as a metal-only ECO would leave it. Also
# writes the used-spares list that names it, in USED_LIST.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] spare_edit.tcl]

set nand [cell spare_group0_nand2]
set input [$nand findITerm A]
set net [[[cell spare_group0_flop0] findITerm Q] getNet]
$input disconnect
$input connect $net

lassign [$nand getLocation] x y
set file [open $::env(USED_LIST) w]
puts $file "# written by tests/cases/bad_used_spare.tcl"
puts $file [join {instance group x_um y_um cell function nets} \t]
puts $file [join [list [$nand getName] spare_group0 [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] [[$nand getMaster] getName] "NAND input from the group's first flip-flop" A=[$net getName]] \t]
close $file

puts "[$nand getName] A on [$net getName]"
write_def $::env(BAD_DEF)
