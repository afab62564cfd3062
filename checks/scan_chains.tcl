# tclsh checks/scan_chains.tcl NETLIST LENGTHS_SVH [MEMBERS]
# Follows each chain from scan_in through the SCD pins to a scan_out port.
# MEMBERS gets the flops of each chain in shift order, a line a chain.

lassign $argv netlist_file lengths_file members_file
set chains 17

# instances and assignments
set handle [open $netlist_file]
set text [read $handle]
close $handle

set loads [dict create]
set aliases [dict create]
set cells [dict create]
set outputs [dict create]
set scan_flops 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(.+)$} $statement -> target source]} {
        dict lappend aliases [string trim $source] [string trim $target]
        continue
    }
    if {![regexp {^(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst body]} {
        continue
    }
    dict set cells $inst $cell
    if {[string match sg13g2_sdf* $cell]} {
        incr scan_flops
    }
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set net [string trim $net]
        if {$net eq ""} {
            continue
        }
        if {$pin in {Q X Y GCLK}} {
            dict set outputs $inst $pin $net
        } else {
            dict lappend loads $net [list $inst $pin]
        }
    }
}

# Scan inputs and scan_out ports reached from a net through buffers, delay
# cells and inverters. Each target is {flop INST inverted} or {port INDEX inverted}.
proc reach {start} {
    global loads aliases cells outputs
    set targets {}
    set queue [list [list $start 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[regexp {^scan_out\[([0-9]+)\]$} $net -> index]} {
            lappend targets [list port $index $inverted]
        }
        if {[dict exists $aliases $net]} {
            foreach target [dict get $aliases $net] {
                lappend queue [list $target $inverted]
            }
        }
        if {![dict exists $loads $net]} {
            continue
        }
        foreach load [dict get $loads $net] {
            lassign $load inst pin
            set cell [dict get $cells $inst]
            if {$pin eq "SCD" && [string match sg13g2_sdf* $cell]} {
                lappend targets [list flop $inst $inverted]
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
                lappend queue [list [dict get $outputs $inst X] $inverted]
            } elseif {$pin eq "A" && [string match sg13g2_inv_* $cell]} {
                lappend queue [list [dict get $outputs $inst Y] [expr {!$inverted}]]
            }
        }
    }
    return $targets
}

set failed 0
set lengths {}
set members {}
set on_chains 0
set chained [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set inversions 0
    set visited [dict create]
    set fault ""
    set flops {}
    while {true} {
        set targets [reach $net]
        if {[llength $targets] != 1} {
            set names [lmap target $targets {lrange $target 0 1}]
            set fault [expr {[llength $targets] ? "branches to $names" : "stops"}]
            set fault "$fault after $length flops (net $net)"
            break
        }
        lassign [lindex $targets 0] kind name inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            if {$name != $chain} {
                set fault "ends on scan_out\[$name\] after $length flops"
            }
            break
        }
        if {[dict exists $visited $name]} {
            set fault "loops back to $name after $length flops"
            break
        }
        dict set visited $name 1
        lappend flops $name
        incr length
        if {![dict exists $outputs $name Q]} {
            set fault "stops after $length flops ($name has no Q net)"
            break
        }
        set net [dict get $outputs $name Q]
    }
    incr on_chains $length
    foreach flop $flops {
        dict set chained $flop 1
    }
    lappend lengths $length
    lappend members $flops
    set note [expr {$inversions % 2 ? ", inverted" : ""}]
    if {$fault ne ""} {
        puts "FAIL chain $chain: $fault"
        set failed 1
    } else {
        puts "chain $chain: $length flops$note"
    }
}
puts "[llength [dict keys $cells]] cells, $scan_flops scan flops, $on_chains on chains"

# Scan flops on no chain, reported by the first flop of each run of them that
# its SCD links.
set unchained [dict create]
dict for {inst cell} $cells {
    if {[string match sg13g2_sdf* $cell] && ![dict exists $chained $inst]} {
        dict set unchained $inst 1
    }
}
set next [dict create]
set followed [dict create]
dict for {inst -} $unchained {
    if {![dict exists $outputs $inst Q]} {
        continue
    }
    foreach target [reach [dict get $outputs $inst Q]] {
        lassign $target kind name
        if {$kind eq "flop" && [dict exists $unchained $name] && $name ne $inst} {
            dict lappend next $inst $name
            dict set followed $name 1
        }
    }
}
set reported 0
dict for {inst -} $unchained {
    if {[dict exists $followed $inst]} {
        continue
    }
    set run [dict create $inst 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue flop]
        if {[dict exists $next $flop]} {
            foreach name [dict get $next $flop] {
                if {![dict exists $run $name]} {
                    dict set run $name 1
                    lappend queue $name
                }
            }
        }
    }
    incr reported
    if {$reported <= 20} {
        set count [dict size $run]
        puts "FAIL off chain: $count scan [expr {$count == 1 ? "flop" : "flops"}] from $inst"
    }
}
if {[dict size $unchained]} {
    puts "FAIL off chain: [dict size $unchained] scan flops on no chain in all"
    set failed 1
}

set handle [open $lengths_file w]
puts $handle "localparam int CHAINS = $chains;"
puts $handle "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $handle
if {$members_file ne ""} {
    set handle [open $members_file w]
    foreach flops $members {
        puts $handle $flops
    }
    close $handle
}
exit $failed
