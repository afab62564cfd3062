# The unchanged part of a functional ECO netlist against its start:
#   tclsh checks/eco_structure.tcl START.v ECO.v PREFIX CHANGED_PINS
# Every instance of the start netlist must be in the ECO netlist with the
# same master and every pin on the same net, except the pins that
# CHANGED_PINS lists (instance pin old_net new_net a line), which must have
# moved exactly as listed. Every instance that the start lacks must carry
# PREFIX. Prints FAIL lines and exits 1 on any difference.
lassign $argv start_file eco_file prefix changes_file
set failures 0
proc fail {text} {
    global failures
    if {$failures < 50} {
        puts "FAIL structure: $text"
    }
    incr failures
}
foreach path [list $start_file $eco_file $changes_file] {
    if {$path eq "" || ![file readable $path]} {
        puts "FAIL structure: cannot read '$path'"
        exit 1
    }
}
if {$prefix eq ""} {
    puts "FAIL structure: no prefix given"
    exit 1
}

# instances of a flat netlist: name -> {master {pin net ...}}
proc unescape {name} {
    return [string map {\\ ""} [string trimleft $name \\]]
}
proc read_netlist {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set cells [dict create]
    set statements 0
    foreach statement [split $text ";"] {
        if {![regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
            if {[regexp {^\s*(sg13g2_|RM_)} $statement]} {
                puts "FAIL structure: unparsed instance in $path: [string range [string trim $statement] 0 80]"
                exit 1
            }
            continue
        }
        set pins [dict create]
        foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^\s()]*)\s*\)} $body] {
            dict set pins $pin [unescape [string trim $net]]
        }
        dict set cells [unescape $name] [list $master $pins]
        incr statements
    }
    if {$statements == 0} {
        puts "FAIL structure: no instance in $path"
        exit 1
    }
    return $cells
}
set start [read_netlist $start_file]
set eco [read_netlist $eco_file]

# listed changes, with the escapes of the database's names taken out
set listed [dict create]
set channel [open $changes_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 4} {
        puts "FAIL structure: unparsed line in $changes_file: $line"
        exit 1
    }
    lassign [string map {\\ ""} $line] instance pin old new
    dict set listed $instance/$pin [list $old $new]
}
close $channel

set seen_changes 0
dict for {name cell} $start {
    lassign $cell master pins
    if {![dict exists $eco $name]} {
        fail "$name ($master) is missing"
        continue
    }
    lassign [dict get $eco $name] eco_master eco_pins
    if {$eco_master ne $master} {
        fail "$name is $eco_master, was $master"
    }
    dict for {pin net} $pins {
        set now [expr {[dict exists $eco_pins $pin] ? [dict get $eco_pins $pin] : ""}]
        if {[dict exists $listed $name/$pin]} {
            lassign [dict get $listed $name/$pin] old new
            if {$net ne $old || $now ne $new} {
                fail "$name/$pin is on $now (was $net), listed as $old -> $new"
            }
            incr seen_changes
        } elseif {$now ne $net} {
            fail "$name/$pin is on $now, was $net"
        }
    }
}
if {$seen_changes != [dict size $listed]} {
    fail "[dict size $listed] changes listed, [expr {$seen_changes}] found on instances of the start"
}

set added 0
dict for {name cell} $eco {
    if {[dict exists $start $name]} continue
    incr added
    if {![string match $prefix* $name]} {
        fail "new instance $name ([lindex $cell 0]) lacks the prefix $prefix"
    }
}

puts "start [dict size $start] instances, ECO [dict size $eco]: $added added, [dict size $listed] pins moved as listed"
if {$failures > 0} {
    puts "FAIL structure: $failures differences"
    exit 1
}
puts "PASS structure: every other instance and connection is unchanged"
