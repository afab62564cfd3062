# Metal-only ECO of release 2.1 on the release 2.0 database: spare cells are
# wired into the logic by the edits file, and only the nets whose pins
# changed are routed again. Every cell keeps its master and place.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MONITOR_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fanout_limit 8

# cells and places before the edit
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# edit commands of the edits file
set changed_nets [dict create]
set used [dict create]
set used_order {}
set moved_pins {}

proc find_net {name} {
    global block
    if {[regexp {^(.+)/([A-Z_0-9]+)$} $name -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "no instance $inst_name"
        }
        set net [[$inst findITerm $pin] getNet]
    } else {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc inputs_on {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# Spare cells and the clock and reset trees are dont_touch against repair,
# not against this edit.
proc attach {iterm net} {
    global changed_nets fanout_limit
    set inst [$iterm getInst]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        dict set changed_nets [$old getName] 1
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    if {[$iterm isInputSignal] && [inputs_on $net] >= $fanout_limit} {
        error "[$net getName] has [inputs_on $net] loads already"
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    $inst setDoNotTouch $inst_kept
    dict set changed_nets [$net getName] 1
}

proc eco_net {name inst_name pin} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
        error "$inst_name is not a spare cell"
    }
    set net [odb::dbNet_create $block $name]
    attach [$inst findITerm $pin] $net
}

proc eco_use {inst_name function pins} {
    global block used used_order
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
        error "$inst_name is not a spare cell"
    }
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$inst_name has no pin $pin"
        }
        attach $iterm [find_net $net_name]
    }
    dict set used $inst_name $function
    lappend used_order $inst_name
}

proc eco_move {inst_name pin net_name} {
    global block moved_pins
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old [[$iterm getNet] getName]
    attach $iterm [find_net $net_name]
    lappend moved_pins [list $inst_name $pin $old $net_name]
}

source $::env(MONITOR_EDITS)

# no input of a used spare may stay on a tie net
dict for {name function} $used {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match *_tie_* [$net getName]]} {
            error "$name/[[$iterm getMTerm] getName] is still tied ([$net getName])"
        }
    }
}

# a tie net that lost every load goes with its wire; its tie cell stays, open
foreach net_name [dict keys $changed_nets] {
    set net [$block findNet $net_name]
    if {[inputs_on $net] == 0 && [llength [$net getITerms]] <= 1} {
        puts "net $net_name is left with no load"
    }
}

# the changed nets lose their wires and are routed again
set destroyed 0
set untouched {}
foreach net_name [dict keys $changed_nets] {
    set net [$block findNet $net_name]
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend untouched $net
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "spare cells used [dict size $used], pins of other cells moved [llength $moved_pins], nets changed [dict size $changed_nets], wires removed $destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/monitor_congestion.rpt
source $::env(MONITOR_EDGE_KEEPOUT)
detailed_route -output_drc $::env(REPORTS_DIR)/monitor_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
foreach obstruction $::edge_keepouts {
    odb::dbObstruction_destroy $obstruction
}
foreach net $untouched {
    $net setDoNotTouch 1
}

# antenna faults would need diodes, which a metal-only change cannot add
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules after the ECO route"
}

# every cell where it was, with its master
set after [cell_places]
if {[dict size $after] != [dict size $before]} {
    error "cells before [dict size $before], after [dict size $after]"
}
dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        error "$name changed: $place -> [expr {[dict exists $after $name] ? [dict get $after $name] : {removed}}]"
    }
}
puts "cells unchanged: [dict size $after]"

# list of the used spare cells
set list [open $::env(MONITOR_USED) w]
puts $list "# Spare cells that release 2.1 uses, written by flow/monitor_eco.tcl from eco/monitor/edits.tcl"
puts $list "# (make monitor-route) and compared with eco/monitor/used_spares.txt at each build."
puts $list [join {instance group x_um y_um cell function nets} "\t"]
foreach name $used_order {
    set inst [$block findInst $name]
    regexp {^(spare_(?:group|strip)[0-9]+)_} $name -> group
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend nets "[[$iterm getMTerm] getName]=[string map {\\ {}} [$net getName]]"
    }
    puts $list [join [list $name $group [format %.2f [expr {double($x) / $units}]] \
        [format %.2f [expr {double($y) / $units}]] [[$inst getMaster] getName] [dict get $used $name] [join $nets ,]] "\t"]
}
puts $list "# pins of other cells moved: instance pin old_net new_net"
foreach move $moved_pins {
    puts $list "# [string map {\\ {}} [join $move { }]]"
}
close $list

write_db $::env(MONITOR_OUT_ODB)
write_def $::env(MONITOR_OUT_DEF)
