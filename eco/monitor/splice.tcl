# The reference netlist of release 2.1: the release 2.0 synthesis with the
# ECO's cells joined to it by the same edits as the layout, so that the ECO
# netlist and this one share the structure of everything that did not
# change. The spare flip-flop is its non-scan twin here.
#   tclsh eco/monitor/splice.tcl SYNTH.v EDITS.tcl USED_SPARES.txt OUT.v
lassign $argv synth_file edits_file used_file out_file

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc escaped {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return $name
    }
    return "\\$name "
}

set synth [read_file $synth_file]

# masters of the used spare cells, from the used-spares list
set masters [dict create]
foreach line [split [read_file $used_file] "\n"] {
    if {$line eq "" || [string match #* $line] || [string match instance* $line]} continue
    set fields [split $line "\t"]
    dict set masters [lindex $fields 0] [string map {sg13g2_sdfrbpq_ sg13g2_dfrbpq_} [lindex $fields 4]]
}

# nets that only the layout has, and the pin that carries the same signal in
# the synthesized netlist
set layout_nets {
    clknet_leaf_206__004860_ {u_config.enable$_DFFE_PP0P_ RESET_B}
}

# an instance statement of the synthesized netlist: {start end}
proc find_instance {name} {
    global synth
    set key " [escaped $name]"
    if {![string match "* " $key]} {
        append key " "
    }
    set start [string first $key $synth]
    if {$start < 0} {
        error "no instance $name in the synthesized netlist"
    }
    return [list $start [string first ";" $synth $start]]
}

proc pin_net {name pin} {
    global synth
    lassign [find_instance $name] start end
    set statement [string range $synth $start $end]
    if {![regexp "\\.${pin}\\(\\s*(\\\\\\S+\\s|\[^\\s()\]+)\\s*\\)" $statement -> net]} {
        error "no pin $pin on $name"
    }
    return [string trim [string trimleft $net \\]]
}

# new cells: name -> {master pins}; new nets by name
set cells [dict create]
set new_nets {}

proc resolve {net} {
    global cells layout_nets
    if {[dict exists $layout_nets $net]} {
        return [pin_net {*}[dict get $layout_nets $net]]
    }
    if {[regexp {^(.+)/([A-Z_0-9]+)$} $net -> inst pin]} {
        if {[dict exists $cells $inst]} {
            set pins [dict get $cells $inst pins]
            if {![dict exists $pins $pin]} {
                error "$inst/$pin has no net yet"
            }
            return [dict get $pins $pin]
        }
        return [pin_net $inst $pin]
    }
    if {$net ni $::new_nets} {
        error "no net $net"
    }
    return $net
}

proc new_cell {name} {
    global cells masters
    if {![dict exists $cells $name]} {
        if {![dict exists $masters $name]} {
            error "$name is not in the used-spares list"
        }
        set master [dict get $masters $name]
        set pins [dict create]
        # the spare flip-flop: clock of CTRL.enable, and its own output net
        if {[string match *dfrbpq* $master]} {
            dict set pins CLK [pin_net u_config.enable\$_DFFE_PP0P_ CLK]
            dict set pins Q ${name}_q
            lappend ::new_nets ${name}_q
        }
        dict set cells $name [dict create master $master pins $pins]
    }
}

proc eco_net {name inst pin} {
    new_cell $inst
    lappend ::new_nets $name
    dict set ::cells $inst pins $pin $name
}

proc eco_use {inst function pins} {
    new_cell $inst
    foreach {pin net} $pins {
        dict set ::cells $inst pins $pin [resolve $net]
    }
}

proc eco_move {inst pin net} {
    global synth
    set new [resolve $net]
    set old [pin_net $inst $pin]
    lassign [find_instance $inst] start end
    set statement [string range $synth $start $end]
    set pattern "(\\.${pin}\\()\\s*[string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} [escaped $old]]\\s*\\)"
    if {[regsub $pattern $statement "\\1[string map {\\ \\\\} [escaped $new]])" statement] != 1} {
        error "pin $inst/$pin not moved"
    }
    set synth [string replace $synth $start $end $statement]
}

source $edits_file

# new wires after the first wire declaration, new cells before endmodule
set wires ""
foreach net $new_nets {
    append wires " wire [escaped $net];\n"
}
set at [string first "\n wire " $synth]
if {$at < 0} {
    set at [string first "\n  wire " $synth]
}
if {$at < 0} {
    error "no wire declaration in $synth_file"
}
set synth [string replace $synth $at $at "\n$wires"]

set instances ""
dict for {name cell} $cells {
    set connections {}
    dict for {pin net} [dict get $cell pins] {
        lappend connections "    .$pin\([escaped $net]\)"
    }
    append instances "  [dict get $cell master] [escaped $name] (\n[join $connections ",\n"]\n  );\n"
}
set at [string last "endmodule" $synth]
set synth [string replace $synth $at $at "${instances}e"]

set channel [open $out_file w]
puts -nonewline $channel $synth
close $channel
puts "reference netlist: [dict size $cells] cells and [llength $new_nets] nets joined, written to $out_file"
