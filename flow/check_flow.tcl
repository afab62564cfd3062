# Checks of the flow's own results at its end: constraints against the final
# netlist, macros, supply pins, wiring, the router's violations and slack.
# A check that misses fails, unless tb/pending has a row for it under
# the key flow_NAME. Exits 1 on a failure.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(FLOW_SCRIPTS)/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pending {}
if {[file exists $::env(PENDING)]} {
    set file [open $::env(PENDING)]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)} $line -> key]} {
            dict set pending $key 1
        }
    }
    close $file
}

set failed 0
set passed 0
set waived 0
proc result {name problems} {
    upvar #0 failed failed passed passed waived waived pending pending
    if {![llength $problems]} {
        incr passed
        puts "PASS  $name"
        return
    }
    set state FAIL
    if {[dict exists $pending flow_$name]} {
        set state PENDING
        incr waived
    } else {
        incr failed
    }
    puts "$state  $name: [llength $problems] found"
    foreach problem [lrange $problems 0 9] {
        puts "      $problem"
    }
}

# constraints: every name matches, and every endpoint is timed
set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $::env(CHECK_SDC)}
set_propagated_clock [all_clocks]
set unmatched {}
foreach line [split $messages \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend unmatched [string trim $line]
    }
}
result sdc_match $unmatched

# An input port that drives nothing is no endpoint, and a pin that only a
# set_max_delay bounds is timed all the same.
with_output_to_variable messages {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $messages \n] {
    if {![regexp {^  (\S+)$} $line -> name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        continue
    }
    set pin [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
        continue
    }
    lappend unconstrained $name
}
result unconstrained $unconstrained

# macros: placed and fixed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid at ($x, $y)"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getName] > $name &&
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
with_output_to_variable messages {catch {check_placement -verbose} error}
if {[regexp {(\d+) (?:faults|violations)} $messages -> count] && $count > 0 || [info exists error] && $error ne ""} {
    lappend faults "check_placement: [lindex [split [string trim $messages] \n] 0]"
}
result macros $faults

# supplies: every supply pin on a supply net, and each grid joined
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} error]} {
        lappend faults "$net: $error"
    }
}
result supply $faults

# wiring: every signal net with two pins or more is routed, with no opens
set faults {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend faults "[$net getName] has no wire"
    }
}
set opens [check_wiring]
if {$opens} {
    lappend faults "check_wiring finds $opens faults"
}
result unrouted $faults

# the router's own violations
set faults {}
if {![file exists $::env(CHECK_DRC)]} {
    lappend faults "no router report $::env(CHECK_DRC)"
} else {
    set file [open $::env(CHECK_DRC)]
    foreach line [split [read $file] \n] {
        if {[regexp {violation type: (.*)} $line -> kind]} {
            lappend faults [string trim $kind]
        }
    }
    close $file
}
result drc $faults

# the first global route, before any repair: no gcell edge over its
# adjusted capacity
source $::env(ROUTE_LOG_TCL)
set faults {}
if {![file exists $::env(CHECK_GRT_LOG)]} {
    lappend faults "no global route log $::env(CHECK_GRT_LOG)"
} elseif {[catch {first_route_overflow $::env(CHECK_GRT_LOG)} overflow]} {
    lappend faults $overflow
} elseif {[llength $overflow]} {
    lappend faults "[lindex $overflow 0] gcell edges over their adjusted capacity by [lindex $overflow 1] tracks"
}
result global_route $faults

# slack at the end of the flow, on its own extraction
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    read_corner_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
foreach {name side} {setup max hold min} {
    set worst [lindex [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} \
        [find_timing_paths -path_delay $side -group_path_count 1]] 0]
    puts [format "      worst %s slack %.3f ns at %s" $name [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
    set faults {}
    foreach path [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 10 -endpoint_path_count 1] {
        lappend faults [format "%s %.3f ns" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    result $name $faults
}

puts "flow checks: $passed passed, $failed failed, $waived pending"
if {$failed} {
    exit 1
}
