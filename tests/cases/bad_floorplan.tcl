# A placed layout with six known faults, for the floorplan check: a window pin
# on the north edge, two window pins swapped, vd_valid 10 um north of its place
# in the pin list, u_pend turned to R0, the keep-out of u_cnt removed and a die
# 10% wider.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

proc pin_box {name} {
    lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0
}

proc move_pin {name x y} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
}

# hdr_data[0] on the north edge, turned for a vertical layer
set bpin [lindex [[$block findBTerm {hdr_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
odb::dbBox_destroy $box
set middle [expr {([$die xMin] + [$die xMax]) / 4}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal2] $middle [expr {[$die yMax] - 720}] [expr {$middle + 200}] [$die yMax]

# hdr_data[5] and hdr_data[6] swapped
set five [pin_box {hdr_data[5]}]
set six [pin_box {hdr_data[6]}]
set five_at [list [$five xMin] [$five yMin]]
move_pin {hdr_data[5]} [$six xMin] [$six yMin]
move_pin {hdr_data[6]} {*}$five_at

# vd_valid 10 um north
set valid [pin_box vd_valid]
move_pin vd_valid [$valid xMin] [expr {[$valid yMin] + 10 * [$block getDbUnitsPerMicron]}]

# u_pend in R0
foreach inst [$block getInsts] {
    if {[string match *u_pend* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set corner [list [$box xMin] [$box yMin]]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$corner
    }
}

# no keep-out around u_cnt
foreach inst [$block getInsts] {
    if {[string match *u_cnt* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area xMin] <= [$macro xMin] && [$area yMin] <= [$macro yMin] && [$area xMax] >= [$macro xMax] && [$area yMax] >= [$macro yMax]} {
                odb::dbBlockage_destroy $blockage
            }
        }
    }
}

# die 10% wider
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]
$block setDieArea $wider

write_def $::env(BAD_DEF)
