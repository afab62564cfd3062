# Pins by edge and in the neighbours' bit order: the window on the west edge
# (sideband at the north end, then hdr_data from bit 1023 down to bit 0), the
# verdict on the east edge between the two SRAM groups, and clocks, APB and
# scan on the north edge beside the table column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# port bits, most significant first
proc bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set found {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
            lappend found [list $index [$bterm getName]]
        }
    }
    if {![llength $found]} {
        utl::error FLW 920 "no port $name"
    }
    return [lmap entry [lsort -integer -decreasing -index 0 $found] {lindex $entry 1}]
}

# Spreads pins evenly from one point of an edge to another, in microns, and
# fails if they come closer than two routing tracks.
proc place_row {pins layer edge from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $pins]
    set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
    set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
    if {$count > 1 && abs($step) < 2 * $pitch} {
        utl::error FLW 921 "$count pins on the $edge edge come [format %.3f [expr {abs($step)}]] um apart, under two $layer tracks"
    }
    set position [expr {$count > 1 ? $from : ($from + $to) / 2.0}]
    foreach pin $pins {
        switch $edge {
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
            north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set end_gap 5.0
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# west: window
set window {}
foreach name {hdr_valid hdr_port hdr_profile hdr_handle hdr_ipv4 hdr_cont hdr_tag hdr_data} {
    lappend window {*}[bits $name]
}
place_row $window Metal3 west [expr {$core_top - $end_gap}] [expr {$core_bottom + $end_gap}]

# east: verdict, in the widest stretch of the edge that no SRAM covers
set edges [list [$core yMin] [$core yMax]]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] == [$core xMax]} {
        lappend edges [$box yMin] [$box yMax]
    }
}
set edges [lsort -integer $edges]
set widest {0 0}
foreach {low high} $edges {
    if {$high - $low > [lindex $widest 1] - [lindex $widest 0]} {
        set widest [list $low $high]
    }
}
lassign $widest low high
set margin [expr {0.2 * ($high - $low) / $dbu}]
set verdict {}
foreach name {vd_valid vd_handle vd_verdict vd_reason vd_tag vd_resume} {
    lappend verdict {*}[bits $name]
}
place_row $verdict Metal3 east [expr {double($high) / $dbu - $margin}] [expr {double($low) / $dbu + $margin}]

# north: clock and reset at the middle
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
place_row {clk rst_n} Metal2 north [expr {$middle - 2.4}] [expr {$middle + 2.4}]

# north: APB in the east half, short of the table column
set column [$core xMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} {
        set column [expr {min($column, [$box xMin])}]
    }
}
set apb {pclk presetn apb_sel apb_enable apb_write}
foreach name {apb_addr apb_wdata apb_rdata} {
    lappend apb {*}[bits $name]
}
lappend apb apb_ready apb_slverr
place_row $apb Metal2 north [expr {$middle + 20.0}] [expr {double($column) / $dbu - 20.0}]

# north: scan and test in the west half
set scan {scan_en test_mode}
lappend scan {*}[lreverse [bits scan_in]] {*}[lreverse [bits scan_out]]
place_row $scan Metal2 north [expr {$middle / 2}] [expr {$middle - 20.0}]
