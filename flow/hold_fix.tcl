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

# clock pins at typical
# A leaf of the tree can reach one far register, whose clock pin then sees
# the wire's slew. Such registers get a buffer of their own beside them.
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
set clock_buffers 0
dict for {net pins} $slow_sinks {
    insert_buffer -buffer_cell $::env(HOLD_CLOCK_BUFFER) -load_pins $pins -location [centre $pins] \
        -buffer_name clkbuf_sink -net_name clknet_sink
    incr clock_buffers
}

# capacitance at slow
# A driver near its limit gets a buffer beside it for all its loads.
set cap_buffers 0
foreach row [violators {-max_capacitance -corner slow}] {
    set pin [get_pins [lindex $row 0]]
    puts "capacitance [get_full_name $pin] [lindex $row 2] pF of [lindex $row 1]"
    insert_buffer -buffer_cell $::env(HOLD_CAP_BUFFER) -net [get_nets -of_objects $pin] \
        -location [centre [list $pin]] -buffer_name capbuf -net_name capnet
    incr cap_buffers
}
puts "buffers added: $clock_buffers at clock pins, $cap_buffers at drivers over their capacitance"

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -sequence unbuffer,buffer
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/hold_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(HOLD_OUT_ODB)
