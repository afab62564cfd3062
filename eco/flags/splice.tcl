# The synthesized netlist of release 1.1: the release 1.0 synthesis with the
# synthesized patch logic joined to it by the same edits as the layout, so
# that the ECO netlist and this one share the structure of everything that
# did not change.
#   tclsh eco/flags/splice.tcl SYNTH.v PATCH.v EDITS.tcl PREFIX OUT.v
lassign $argv synth_file patch_file edits_file prefix out_file
source $edits_file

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
proc new_name {name} {
    return $::prefix[string map {$ _ . _ [ _ ] ""} $name]
}

set synth [read_file $synth_file]
set patch [read_file $patch_file]

# instances of the synthesized netlist by name: {start end} of the statement
proc find_instance {name} {
    global synth
    set key "\\[string map {\\ {}} $name] "
    set start [string first $key $synth]
    if {$start < 0} {
        error "no instance $name in the synthesized netlist"
    }
    set end [string first ";" $synth $start]
    return [list $start $end]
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

# inputs read from the netlist; the read data's hold select is a buffer that
# only the layout has, so the synthesized netlist gives its source
set inputs $flags_inputs
dict for {port net} $flags_synth_inputs {
    dict set inputs $port $net
}

# flip-flop inputs that the change rewrites
set outputs [dict create]
dict for {port rewire} $flags_rewired {
    lassign $rewire flop pin output_port
    set old [pin_net $flop $pin]
    dict set inputs $port $old
    set new [new_name $output_port]
    dict set outputs $output_port $new
    lassign [find_instance $flop] start end
    set statement [string range $synth $start $end]
    set count [regsub "(\\.${pin}\\()\\s*[string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} [escaped $old]]\\s*\\)" \
        $statement "\\1[string map {\\ \\\\} [escaped $new]])" statement]
    if {$count != 1} {
        error "pin $flop/$pin not rewired"
    }
    set synth [string replace $synth $start $end $statement]
}

# clock and reset of the new flip-flops, as their model flip-flops have them
foreach {port model} $flags_clocks {
    set pin [expr {$port eq "rst_n" ? "RESET_B" : "CLK"}]
    dict set inputs $port [pin_net $model $pin]
}

# the patch's cells, renamed, on the netlist's nets
set cells ""
set wires [dict create]
foreach {all master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $patch] {
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
        set net [string trimleft $net \\]
        if {[dict exists $inputs $net]} {
            set net [dict get $inputs $net]
        } elseif {[dict exists $outputs $net]} {
            set net [dict get $outputs $net]
            dict set wires $net 1
        } else {
            set net [new_name $net]
            dict set wires $net 1
        }
        lappend pins ".$pin\([escaped $net])"
    }
    append cells "  $master [escaped [new_name [string trimleft $name \\]]] ([join $pins {, }]);\n"
}
set declarations ""
foreach wire [dict keys $wires] {
    append declarations "  wire [escaped $wire];\n"
}
set end [string last "endmodule" $synth]
set synth "[string range $synth 0 [expr {$end - 1}]]$cells[string range $synth $end end]"
set header_end [expr {[string first ");" $synth [string first "module rag_guard" $synth]] + 2}]
set synth "[string range $synth 0 [expr {$header_end - 1}]]\n$declarations[string range $synth $header_end end]"

set channel [open $out_file w]
puts -nonewline $channel $synth
close $channel
puts "spliced [llength [regexp -all -inline {\n  sg13g2_} $cells]] cells and [dict size $outputs] rewired inputs into $out_file"
