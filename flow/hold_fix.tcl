# Last repairs on the routed database, with the sign-off extraction at each
# corner: clock pins whose slew passes the limit at the typical corner,
# drivers at their capacitance limit at the slow corner, and hold. Only the
# changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
source $::env(LAYER_PARASITICS_FILE)

# The port budgets are taken from the register nearest the mean clock
# arrival, which the constraints pick from the parasitics loaded when they
# are read. Read before the extraction, they picked another register than
# sign-off does, and a scan input missed hold by 0.026 ns at sign-off.
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(HOLD_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(DONT_USE_CELLS) [env_var_or_empty HOLD_DONT_USE]]

report_worst_slack -min
report_worst_slack -max
report_tns -min

# pins of a violation report: {pin limit value slack} a line
proc violators {command} {
    with_output_to_variable text [list report_check_types {*}$command -violators]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            lappend found [list $pin $limit $value $slack]
        }
    }
    return $found
}

# mean place of pins in microns (the timer gives metres)
proc centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [sta::pin_location $pin] px py
        set x [expr {$x + $px * 1e6}]
        set y [expr {$y + $py * 1e6}]
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Nearest free row site to a point, in microns, for a cell of the given
# master, searched in rows up to 40 um above and below. The rows along an
# SRAM's pins are full, and the legalizer took a buffer meant for an SRAM
# output 260 um away, into another channel. The empty middle of the channel,
# a keep-out of the floorplan, lies a few microns from the pins, so keep-outs
# count as free here and the buffer's site is cut out of them. SRAMs and
# their halos do not.
proc free_site {x y master} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set halo [expr {round($::env(MACRO_HALO) * $units)}]
    set width [$master getWidth]
    set reach [expr {40 * $units}]
    set near {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set bloat [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        if {[$box yMax] + $bloat > $y - $reach - 10 * $units && [$box yMin] - $bloat < $y + $reach + 10 * $units} {
            lappend near [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
                [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
        }
    }
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [$box xMin]
        set row_y [$box yMin]
        set middle [expr {($row_y + [$box yMax]) / 2}]
        if {abs($middle - $y) > $reach} continue
        set taken {}
        foreach rect $near {
            lassign $rect left bottom right top
            if {$top > $row_y && $bottom < [$box yMax] && $right > $row_x && $left < [$box xMax]} {
                lappend taken [list $left $right]
            }
        }
        lappend taken [list [$box xMax] [$box xMax]]
        set site [[$row getSite] getWidth]
        set start $row_x
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span taken_start taken_end
            set first [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]
            set last [expr {$row_x + (($taken_start - $width - $row_x) / $site) * $site}]
            if {$taken_start - $width >= $row_x && $last >= $first} {
                set want [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site) * $site}]
                set place [expr {min(max($want, $first), $last)}]
                set distance [expr {abs($place + $width / 2 - $x) + abs($middle - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $place $row_y [$row getOrient]]
                }
            }
            set start [expr {max($start, $taken_end)}]
        }
    }
    return [lrange $best 1 end]
}

# a new buffer on the free site nearest to its aim, held there
proc settle {inst x y} {
    set block [ord::get_db_block]
    lassign [free_site $x $y [$inst getMaster]] place row_y orient
    if {$place eq ""} {
        puts "no free site within 40 um of $x $y for [$inst getName]"
        return
    }
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] || [$area xMax] <= [$box xMin] || [$area xMin] >= [$box xMax]
            || [$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} continue
        lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] left bottom right top
        odb::dbBlockage_destroy $blockage
        if {[$box xMin] > $left} {
            odb::dbBlockage_create $block $left $bottom [$box xMin] $top
        }
        if {[$box xMax] < $right} {
            odb::dbBlockage_create $block [$box xMax] $bottom $right $top
        }
    }
    set units [$block getDbUnitsPerMicron]
    puts [format "%s placed at %.2f %.2f, aimed at %.2f %.2f" [$inst getName] \
        [expr {double($place) / $units}] [expr {double($row_y) / $units}] $x $y]
}

proc driver_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# changes that an ECO carries as patches
foreach patch [env_var_or_empty HOLD_PATCHES] {
    source $patch
}

# clock pins at typical
# A leaf of the tree can reach one far register, whose clock pin then sees
# the wire's slew. Such registers get a buffer of their own beside them.
# With HOLD_SINK_CLUSTER set, a leaf's far registers are grouped by distance
# first, one buffer a group: a leaf that reached four registers by its
# driver and one across two SRAMs had one buffer for all five, which left
# the far one at 0.23 ns.
set_max_transition $::env(HOLD_CLOCK_SLEW) -clock_path [all_clocks]
set slow_sinks [dict create]
foreach row [violators {-max_slew -corner typ}] {
    set pin [get_pins [lindex $row 0]]
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]
        || [get_property [get_lib_cells -of_objects $cell] is_inverter]} continue
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    puts "clock pin slew [get_full_name $pin] [lindex $row 2] ns at typ"
}
set groups {}
dict for {net pins} $slow_sinks {
    if {![env_var_exists_and_non_empty HOLD_SINK_CLUSTER]} {
        lappend groups $pins
        continue
    }
    set clusters {}
    foreach pin $pins {
        lassign [centre [list $pin]] x y
        set joined 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            set members [lindex $clusters $index]
            lassign [centre $members] cluster_x cluster_y
            if {[llength $members] < 8
                && abs($x - $cluster_x) + abs($y - $cluster_y) <= $::env(HOLD_SINK_CLUSTER)} {
                lset clusters $index [concat $members [list $pin]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend clusters [list $pin]
        }
    }
    lappend groups {*}$clusters
}
set clock_buffers 0
foreach pins $groups {
    set location [centre $pins]
    insert_buffer -buffer_cell $::env(HOLD_CLOCK_BUFFER) -load_pins $pins -location $location \
        -buffer_name clkbuf_sink -net_name clknet_sink
    if {[env_var_equals HOLD_FIRM_SITES 1]} {
        settle [driver_of [lindex $pins 0]] {*}$location
    }
    incr clock_buffers
}

# capacitance at slow
# A driver near its limit gets a buffer beside it for all its loads.
set cap_buffers 0
foreach row [violators {-max_capacitance -corner slow}] {
    set pin [get_pins [lindex $row 0]]
    puts "capacitance [get_full_name $pin] [lindex $row 2] pF of [lindex $row 1]"
    set location [centre [list $pin]]
    insert_buffer -buffer_cell $::env(HOLD_CAP_BUFFER) -net [get_nets -of_objects $pin] \
        -location $location -buffer_name capbuf -net_name capnet
    if {[env_var_equals HOLD_FIRM_SITES 1]} {
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                settle [$iterm getInst] {*}$location
            }
        }
    }
    incr cap_buffers
}
puts "buffers added: $clock_buffers at clock pins, $cap_buffers at drivers over their capacitance"

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -sequence unbuffer,buffer
detailed_placement
check_placement -verbose
global_route -end_incremental

if {[env_var_exists_and_non_empty HOLD_EDGE_KEEPOUT]} {
    source $::env(HOLD_EDGE_KEEPOUT)
}
detailed_route -output_drc $::env(REPORTS_DIR)/hold_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
if {[env_var_exists_and_non_empty HOLD_EDGE_KEEPOUT]} {
    foreach obstruction $::edge_keepouts {
        odb::dbObstruction_destroy $obstruction
    }
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(HOLD_OUT_ODB)
