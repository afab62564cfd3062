# The router holds routes 0.18 um from the SRAMs' Metal1 obstruction, as if
# it were a narrow line, while the rules ask 0.22 um beside that wide shape
# (M1.e). An ECO route that ran along the pin edge of an SRAM broke the rule,
# so routes keep out of a ring of 0.04 um around each SRAM on Metal1. The
# ring is taken out again before the database is written.
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set ring [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set ::edge_keepouts {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set outer_x0 [expr {max($x0 - $ring, [$die xMin])}]
    set outer_y0 [expr {max($y0 - $ring, [$die yMin])}]
    set outer_x1 [expr {min($x1 + $ring, [$die xMax])}]
    set outer_y1 [expr {min($y1 + $ring, [$die yMax])}]
    foreach rect [list [list $outer_x0 $outer_y0 $outer_x1 $y0] [list $outer_x0 $y1 $outer_x1 $outer_y1] \
            [list $outer_x0 $y0 $x0 $y1] [list $x1 $y0 $outer_x1 $y1]] {
        lassign $rect left bottom right top
        if {$right > $left && $top > $bottom} {
            lappend ::edge_keepouts [odb::dbObstruction_create $block $metal1 $left $bottom $right $top]
        }
    }
}
puts "Metal1 keep-out ring around $macros SRAMs: [llength $::edge_keepouts] rectangles"
