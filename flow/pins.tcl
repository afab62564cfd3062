# Every signal pin stands where release 1.1 has it, from the list taken from
# that database (PIN_LIST), so that the block drops into the chip top's slot
# wherever the SRAMs stand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set listed {}
set file [open $::env(PIN_LIST)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name direction use layer_name x0 y0 x1 y1 x y status orient
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 920 "$name of the pin list has no port"
    }
    if {[$bterm getIoType] ne $direction || $orient ne "N"} {
        utl::error FLW 921 "$name is listed as $direction in $orient, the port is [$bterm getIoType]"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        utl::error FLW 922 "$name is listed on $layer_name, which the technology lacks"
    }
    set box [lmap {offset at} [list $x0 $x $y0 $y $x1 $x $y1 $y] {expr {round(($at + $offset) * $dbu)}}]
    lassign $box left bottom right top
    if {$left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax]
        || ($left != [$die xMin] && $bottom != [$die yMin] && $right != [$die xMax] && $top != [$die yMax])} {
        utl::error FLW 923 "$name is not on the die edge: the outline is not that of the pin list"
    }

    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    # odb calls the DEF status FIXED by the name FIRM
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    dict set listed $name 1
}
close $file

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        utl::error FLW 924 "port [$bterm getName] is not in the pin list"
    }
}
puts "pins: [dict size $listed] placed from $::env(PIN_LIST)"

# The die's margin beside the east edge carries wires only where the east
# pins stand. Below them it ran beside the back-end SRAMs, from the far end of
# a channel to the logic above, and was the most crowded part of the global
# routes; those wires now leave by the channels' mouths.
set east_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMax] == [$die xMax]} {
                lappend east_pins [$box yMin] [$box yMax]
            }
        }
    }
}
if {[llength $east_pins]} {
    set core [$block getCoreArea]
    set clearance [expr {round(10 * $dbu)}]
    set low [expr {[tcl::mathfunc::min {*}$east_pins] - $clearance}]
    set high [expr {[tcl::mathfunc::max {*}$east_pins] + $clearance}]
    foreach name {Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer [$core xMax] [$die yMin] [$die xMax] $low
        odb::dbObstruction_create $block $layer [$core xMax] $high [$die xMax] [$die yMax]
    }
    puts [format "east margin: no signal wires below %.1f um or above %.1f um" [expr {double($low) / $dbu}] \
        [expr {double($high) / $dbu}]]
}
