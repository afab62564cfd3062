# A layout whose pin strip in front of u_src_way3 has lost its small groups,
# for the spare cell check. The groups are those whose flip-flop stands
# below that SRAM within 30 um of its pin edge.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] spare_edit.tcl]

set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_src_way3* [$inst getName]]} {
        set sram $inst
    }
}
if {$sram eq ""} {
    error "no SRAM u_src_way3 in the layout"
}
set box [$sram getBBox]
set lowest [expr {[$box yMin] - 30 * $dbu}]

set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_strip[0-9]+)_flop0$} [$inst getName] -> group]} {
        continue
    }
    set flop_box [$inst getBBox]
    set x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
    set y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]
    if {$x > [$box xMin] && $x < [$box xMax] && $y < [$box yMin] && $y > $lowest} {
        lappend groups $group
    }
}
if {![llength $groups]} {
    error "no small group in front of [$sram getName]"
}
foreach group [lsort -dictionary $groups] {
    remove_group $group
}
puts "[llength $groups] small groups removed in front of [$sram getName]"
write_def $::env(BAD_DEF)
