# A placed layout with known spare cell faults, for the spare cell check:
#   full groups nearest a point of the west region removed until 69 are left
#   the small group spare_strip0 removed, and the AND2 of every other small
#   group
#   in the first five remaining full groups, by name:
#     1st: its NAND2's B untied, and its XOR2 driving its first inverter
#     2nd: the first flop's RESET_B on a tie-lo
#     3rd: the second flop's CLK and the first flop's SCE open
#     4th: the first flop's SCD open
#     5th: the second inverter turned into sg13g2_inv_1, the first tie-lo
#          renamed to group_low0
# Removed flops are taken out of their chains, so that the rest stays whole.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

source [file join [file dirname [info script]] spare_edit.tcl]

# full groups by distance from a point a quarter across the core
set point_x [expr {[$core xMin] + [$core dx] / 4}]
set point_y [expr {[$core yMin] + [$core dy] / 2}]
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_group[0-9]+)_flop0$} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        lappend groups [list $group [expr {hypot($x - $point_x, $y - $point_y)}]]
    }
}
set removed [expr {max(1, [llength $groups] - 69)}]
foreach entry [lrange [lsort -real -index 1 $groups] 0 [expr {$removed - 1}]] {
    remove_group [lindex $entry 0]
}
remove_group spare_strip0
foreach inst [$block getInsts] {
    if {[string match spare_strip*_and2 [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

set left [lsort -dictionary [lmap entry [lrange [lsort -real -index 1 $groups] $removed end] {lindex $entry 0}]]
lassign $left first second third fourth fifth

[[cell ${first}_nand2] findITerm B] disconnect
set inverter_input [[cell ${first}_inv0] findITerm A]
$inverter_input disconnect
set wire [odb::dbNet_create $block ${first}_bad_wire]
[[cell ${first}_xor2] findITerm X] connect $wire
$inverter_input connect $wire

set low [[[cell ${second}_low0] findITerm L_LO] getNet]
$low setDoNotTouch 0
set reset [[cell ${second}_flop0] findITerm RESET_B]
$reset disconnect
$reset connect $low

[[cell ${third}_flop1] findITerm CLK] disconnect
[[cell ${third}_flop0] findITerm SCE] disconnect

[[cell ${fourth}_flop0] findITerm SCD] disconnect

[cell ${fifth}_inv1] swapMaster [[ord::get_db] findMaster sg13g2_inv_1]
[cell ${fifth}_low0] rename group_low0

puts "faults in $first, $second, $third, $fourth and $fifth"
write_def $::env(BAD_DEF)
