# Buffer trees for the scan enable and the reset synchronizer outputs, built
# after global placement with at most eight loads a cell, the cells' fanout
# limit. Left to fanout repair, the core reset became a chain of up to 22
# buffers (about 5 ns) and the scan enable one of 21.
set ::tree_fanout 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Moves the loads behind the buffers and inverter pairs that placement left
# on a net onto the net itself, removes those cells and returns the loads.
proc tree_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            foreach load [tree_loads $output [expr {$inverted ^ ($kind eq "inv")}]] {
                $load connect $net
                lappend loads $load
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            utl::error FLW 940 "[$inst getName] is behind an odd number of inverters on [$net getName]"
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The tree builder of the clocks builds each tree, under a clock that stands
# only for the build: it buffers long wires and keeps every level within the
# fanout limit, where fanout repair had left chains.
proc build_tree {net name} {
    set loads [tree_loads $net 0]
    if {[llength $loads] <= $::tree_fanout} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set source [get_ports [[lindex [$net getBTerms] 0] getName]]
    } else {
        set source [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
    create_clock -name ${name}_tree -period 10.0 $source
    clock_tree_synthesis -clk_nets [get_nets [$net getName]] -sink_clustering_size $::tree_fanout \
        -buf_list $::env(TREE_CELLS)
    delete_clock [get_clocks ${name}_tree]

    # Repair would otherwise cut the long wires of the tree again and size
    # its cells down, as it did before.
    set cells [tree_cells $net]
    set_dont_touch [get_nets [$net getName]]
    foreach inst $cells {
        set_dont_touch [get_cells [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [get_nets [[$iterm getNet] getName]]
            }
        }
    }
    puts "buffer tree $name: [llength $loads] pins, [llength $cells] cells"
}

proc tree_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend cells {*}[tree_cells [$output getNet]]
                }
            }
        }
    }
    return $cells
}

# the scan enable, from its port
set block [ord::get_db_block]
build_tree [[$block findBTerm scan_en] getNet] scan_en

# Reset nets: the driver behind the buffers of each asynchronous reset pin
# that is not tied off, which is the bypass mux of a reset synchronizer.
proc source_net {net} {
    while {true} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set resets {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net [source_net [$pin getNet]]
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        dict set resets $net [$driver getInst]
    }
}
dict for {net mux} $resets {
    set name [[$mux getMaster] getName]
    set synchronizer [driver_of [source_net [[$mux findITerm A0] getNet]]]
    if {$synchronizer ne "NULL"} {
        regexp {^(.*_reset)\.} [[$synchronizer getInst] getName] -> name
    }
    build_tree $net $name
}
