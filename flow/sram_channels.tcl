proc sram_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# The pin channel in front of each SRAM, as {sram west low high partner}.
# It reaches the wider channel setting from the pin edge, or the nearest SRAM
# within that, which closes it. Both SRAMs of a pair get the same mouth
# (west) and span.
proc sram_channels {macros} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round(max($::env(MACRO_CHANNEL), [tcl::mathfunc::max {*}$::env(MACRO_CHANNEL_BACK_END)]) * $dbu)}]
    set channels {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            lassign [list [$box yMin] -1] edge side
        } else {
            lassign [list [$box yMax] 1] edge side
        }
        set far [expr {$edge + $side * $reach}]
        set partner ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box yMin] <= max($edge, $far) && [$other_box yMax] >= min($edge, $far)} {
                set far [expr {$side < 0 ? max($far, [$other_box yMax]) : min($far, [$other_box yMin])}]
                set partner $other
            }
        }
        set west [$box xMin]
        if {$partner ne ""} {
            set west [expr {min($west, [[$partner getBBox] xMin])}]
        }
        lappend channels [list $inst $west [expr {min($edge, $far)}] [expr {max($edge, $far)}] $partner]
    }
    return $channels
}
