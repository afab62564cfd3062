#!/usr/bin/env tclsh
# Run from the project's root. The options other than -out point it at other
# inputs, as the bad-input test does.

foreach name {PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "FAIL kit: \$$name is not set"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set options [dict create \
    -out build/kit \
    -tech_lef $platform/lef/sg13g2_tech.lef \
    -cell_lef $platform/lef/sg13g2_stdcell.lef \
    -rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    -liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        puts "FAIL kit: unknown option $key"
        exit 1
    }
    dict set options $key $value
}
set out [dict get $options -out]

# wire capacitance factors of the update
set factors {Metal1 1.12 Metal2 1.12 Metal3 1.12 Metal4 1.12 Metal5 1.12 TopMetal1 1.08}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL kit: $message"
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
        return ""
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# A file whose content is unchanged keeps its date, so that make does not
# redo the stages that read it.
proc write_file {path text} {
    if {[file exists $path]} {
        set channel [open $path]
        set old [read $channel]
        close $channel
        if {$old eq $text} return
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc scaled {value factor} {
    format %.8g [expr {$value * $factor}]
}

file mkdir $out

# technology LEF
set tech_lef [dict get $options -tech_lef]
set lines {}
set layer ""
set routing_layers {}
set lef_changes [dict create]
set number {[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?}
foreach line [split [read_file $tech_lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
        lappend routing_layers $layer
    }
    if {$layer eq "" || ![dict exists $factors $layer] || [regexp {^\s*#} $line] \
            || ![regexp -nocase {cap} $line]} {
        lappend lines $line
        continue
    }
    set factor [dict get $factors $layer]
    if {[regexp "^(\\s*CAPACITANCE\\s+CPERSQDIST\\s+)($number)(\\s*;.*)\$" $line -> head value tail]} {
        set kind CPERSQDIST
    } elseif {[regexp "^(\\s*EDGECAPACITANCE\\s+)($number)(\\s*;.*)\$" $line -> head value tail]} {
        set kind EDGECAPACITANCE
    } else {
        fail "$layer: capacitance entry of an unknown form in $tech_lef: [string trim $line]"
        lappend lines $line
        continue
    }
    set new [scaled $value $factor]
    if {$new != $value} {
        dict lappend lef_changes $layer $kind
    }
    lappend lines "$head$new$tail"
}
dict for {layer factor} $factors {
    if {$layer ni $routing_layers} {
        fail "$layer is not a routing layer of $tech_lef"
    }
    foreach kind {CPERSQDIST EDGECAPACITANCE} {
        set count 0
        if {[dict exists $lef_changes $layer]} {
            set count [llength [lsearch -all [dict get $lef_changes $layer] $kind]]
        }
        if {$count != 1} {
            fail "$layer: $count $kind entries changed in $tech_lef, 1 expected"
        }
    }
}
set tech_text [join $lines \n]

# extraction rules
# A row holds distance, coupling, fringe and resistance, each per length. Rule
# layer N is the N-th routing layer. A table is scaled by the factor of the
# layer that carries the wire (N), also where it lies over or under another
# layer, as the LEF scales each layer's own wires.
set rules [dict get $options -rules]
set lines {}
set rows_left 0
set rule_changes [dict create]
set line_number 0
foreach line [split [read_file $rules] \n] {
    incr line_number
    if {$rows_left > 0} {
        incr rows_left -1
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
            fail "$rules:$line_number: not a row of four numbers: $line"
        } elseif {$kind ne "RESOVER" && $factor != 1.0} {
            lassign $line distance coupling fringe resistance
            set new_coupling [scaled $coupling $factor]
            set new_fringe [scaled $fringe $factor]
            if {$new_coupling != $coupling || $new_fringe != $fringe} {
                dict incr rule_changes "$wire_layer $kind"
            }
            set line "$distance $new_coupling $new_fringe $resistance"
        }
        lappend lines $line
        continue
    }
    lappend lines $line
    if {[regexp {^Metal ([0-9]+) (OVER [0-9]+ UNDER|OVER|UNDER|DIAGUNDER|RESOVER) [0-9]+$} $line -> index kind]} {
        if {[string match "OVER * UNDER" $kind]} {
            set kind OVERUNDER
        }
        set wire_layer [lindex $routing_layers [expr {$index - 1}]]
        if {$wire_layer eq ""} {
            fail "$rules:$line_number: layer $index is not a routing layer of the technology LEF"
        }
        set factor 1.0
        if {[dict exists $factors $wire_layer]} {
            set factor [dict get $factors $wire_layer]
        }
    } elseif {[regexp {^DIST count ([0-9]+) width} $line -> rows_left]} {
        continue
    } elseif {[regexp {^LayerCount\s+([0-9]+)$} $line -> count]} {
        if {$count != [llength $routing_layers]} {
            fail "$rules has $count layers, the technology LEF [llength $routing_layers] routing layers"
        }
    } elseif {![regexp {^\s*$|^Extraction Rules|^DIAGMODEL|^DensityRate|^DensityModel|^Metal [0-9]+ [A-Z]+$|^WIDTH Table|^END DIST$|^END DensityModel} $line]} {
        fail "$rules:$line_number: unparsed line: $line"
    }
}
if {$rows_left > 0} {
    fail "$rules ends inside a table"
}

# Every layer has its own coupling tables (OVER, UNDER), and every layer above
# the first also those between two layers (OVERUNDER). The kit's diagonal
# tables hold capacitance on TopMetal1 alone, so they are counted, not required.
dict for {layer factor} $factors {
    set needed {OVER UNDER}
    if {[lsearch $routing_layers $layer] > 0} {
        lappend needed OVERUNDER
    }
    foreach kind $needed {
        if {![dict exists $rule_changes "$layer $kind"]} {
            fail "$layer: no $kind entry changed in $rules"
        }
    }
}
set rules_text [join $lines \n]

# cells of the Liberty file: per cell the pins' directions and functions and
# the state groups, and whether it has a flip-flop
set liberty [dict get $options -liberty]
set signatures [dict create]
set flops {}
set stack {}
set in_comment 0
foreach line [split [read_file $liberty] \n] {
    if {$in_comment} {
        if {![regexp {\*/(.*)$} $line -> line]} {
            continue
        }
        set in_comment 0
    }
    regsub -all {/\*.*?\*/} $line "" line
    if {[regexp {^(.*?)/\*} $line -> line]} {
        set in_comment 1
    }
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*\{} $line -> group argument]} {
        set argument [string trim [string map {\" ""} $argument]]
        lappend stack "$group\($argument\)"
        if {[llength $stack] == 2 && $group eq "cell"} {
            set cell $argument
            dict set signatures $cell {}
        }
        if {[llength $stack] > 2 && [lindex $stack 1] eq "cell($cell)" && $group eq "ff"} {
            lappend flops $cell
        }
    } elseif {[string first \{ $line] >= 0} {
        fail "$liberty: unparsed group: [string trim $line]"
    } elseif {[llength $stack] > 2 && [string match cell(* [lindex $stack 1]]
            && [regexp {^\s*(direction|function|next_state|clocked_on|clear|preset|clear_preset_var[12]|signal_type|state_function)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
        dict lappend signatures $cell "[join [lrange $stack 2 end] /] $key $value"
    }
    set closes [regexp -all {\}} $line]
    if {$closes > 0} {
        set stack [lrange $stack 0 end-$closes]
    }
}
if {[llength $stack] != 0} {
    fail "$liberty: [llength $stack] groups left open"
}
if {[dict size $signatures] == 0} {
    fail "$liberty: no cell found"
}

# banned cells and their replacements
# A delay gate becomes sg13g2_buf_2, the smallest allowed cell of its function:
# the swap keeps each hold buffer's place and nets, and hold repair on the new
# parasitics then adds only what the shorter delay leaves missing.
set swap [dict create]
set groups [dict create delay {} flop {} clock {}]
foreach cell [lsort [dict keys $signatures]] {
    set pins [dict get $signatures $cell]
    if {[string match sg13g2_dlygate* $cell]} {
        dict lappend groups delay $cell
        dict set swap $cell sg13g2_buf_2
    } elseif {$cell in $flops && [regexp {^(.*)_1$} $cell -> base] && [dict exists $signatures ${base}_2]} {
        dict lappend groups flop $cell
        dict set swap $cell ${base}_2
    } elseif {[regexp {^(.*)_1$} $cell -> base] && [llength $pins] == 3
            && [lsearch -regexp $pins {^pin\(\w+\) function !?\(?A\)?$}] >= 0} {
        # the kit has no separate clock cells, so the drive-1 buffer and inverter are them
        dict lappend groups clock $cell
        dict set swap $cell ${base}_2
    }
}
foreach {group expected} {delay 3 flop 4 clock 2} {
    set found [llength [dict get $groups $group]]
    if {$found != $expected} {
        fail "$liberty: $found banned $group cells ([dict get $groups $group]), $expected expected"
    }
}
dict for {cell replacement} $swap {
    if {![dict exists $signatures $replacement]} {
        fail "$cell: no replacement $replacement in $liberty"
    } elseif {[dict exists $swap $replacement]} {
        fail "$cell: replacement $replacement is banned too"
    } elseif {[dict get $signatures $cell] ne [dict get $signatures $replacement]} {
        fail "$cell: $replacement has other pins or functions"
    }
}

# summary
dict for {layer kinds} $lef_changes {
    puts [format "%-10s x%s  LEF: %s" $layer [dict get $factors $layer] [join $kinds ", "]]
}
dict for {key count} [lsort -stride 2 -dictionary $rule_changes] {
    puts [format "%-10s rules: %-10s %d rows" {*}$key $count]
}
puts "banned cells ([dict size $swap]), with replacements:"
dict for {cell replacement} $swap {
    puts [format "  %-24s %s" $cell $replacement]
}
# a failed run leaves no kit behind
if {[llength $failures] > 0} {
    foreach name {sg13g2_tech.lef sg13g2_stdcell.lef rcx_patterns.rules banned.txt swap.txt} {
        file delete -force $out/$name
    }
    puts "FAIL kit: [llength $failures] faults, nothing written to $out"
    exit 1
}

# kit files
write_file $out/sg13g2_tech.lef $tech_text
write_file $out/sg13g2_stdcell.lef [read_file [dict get $options -cell_lef]]
write_file $out/rcx_patterns.rules $rules_text
write_file $out/banned.txt "[join [dict keys $swap] \n]\n"
set pairs {}
dict for {cell replacement} $swap {
    lappend pairs "$cell $replacement"
}
write_file $out/swap.txt "[join $pairs \n]\n"
puts "kit written to $out"
