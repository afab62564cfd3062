# Run in openroad with PORT_DEF, PORT_LEFS (technology LEF first), PORT_SDC,
# PORT_PATTERN, and for each corner PORT_LIBS and PORT_SPEF (slow) and
# PORT_LIBS_FAST and PORT_SPEF_FAST (fast). A register may stand as far from
# its pin as its setup slack at the slow corner allows, and as near as its
# hold slack at the fast corner allows.
foreach lef $::env(PORT_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(PORT_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(PORT_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_def $::env(PORT_DEF)
read_spef -corner slow $::env(PORT_SPEF)
read_spef -corner fast $::env(PORT_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# the flip-flop that drives a net, through buffers and inverters, as
# {instance stages}
proc driving_register {net} {
    set stages 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            incr stages
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[regexp {^sg13g2_s?df} $master]} {
            return [list $inst $stages]
        }
        return {}
    }
    return {}
}

set rows {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match $::env(PORT_PATTERN) $port] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    lassign [driving_register [$bterm getNet]] register stages
    if {$register eq ""} {
        puts "FAIL $port: no flip-flop drives it through buffers alone"
        exit 1
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        puts "FAIL $port: no pin shape"
        exit 1
    }
    set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$register getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]

    # a search frees the paths of the one before, so each is read at once
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max -corner slow] 0]
    if {$path eq ""} {
        puts "FAIL $port: no timed path"
        exit 1
    }
    set slack [get_property $path slack]
    regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {} start
    set hold_path [lindex [find_timing_paths -to [get_ports $port] -path_delay min -corner fast] 0]
    if {$hold_path eq ""} {
        puts "FAIL $port: no timed hold path"
        exit 1
    }
    set hold [get_property $hold_path slack]
    # the database escapes the brackets of a name, the timer does not
    set name [string map {\\ {}} [$register getName]]
    if {$start ne $name} {
        puts "FAIL $port: the worst path starts at $start, not at $name"
        exit 1
    }
    lappend rows [list $port $name $stages [microns $x] [microns $y] $distance $slack $hold]
}
if {![llength $rows]} {
    puts "FAIL no output port matches $::env(PORT_PATTERN)"
    exit 1
}

puts [format "%-16s %-36s %6s %18s %9s %9s %9s" port register buffers "register at (um)" "um" "setup ns" "hold ns"]
set failures 0
foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row port register stages x y distance slack hold
    puts [format "%-16s %-36s %6d %8.1f %8.1f %9.1f %9.3f %9.3f" $port $register $stages $x $y $distance $slack $hold]
    if {$slack < 0.0} {
        puts [format "FAIL %s: %s stands %.1f um from its pin with %.3f ns of setup slack at the slow corner" \
            $port $register $distance $slack]
        incr failures
    }
    if {$hold < 0.0} {
        puts [format "FAIL %s: %s stands %.1f um from its pin with %.3f ns of hold slack at the fast corner" \
            $port $register $distance $hold]
        incr failures
    }
}

set distances [lmap row $rows {lindex $row 5}]
set farthest [lindex [lsort -real -decreasing -index 5 $rows] 0]
set worst [lindex [lsort -real -increasing -index 6 $rows] 0]
set worst_hold [lindex [lsort -real -increasing -index 7 $rows] 0]
puts [format "ports %d, register to pin %.1f to %.1f um (Manhattan)" [llength $rows] \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
puts [format "farthest register: %s, %.1f um from %s, setup %.3f ns" \
    [lindex $farthest 1] [lindex $farthest 5] [lindex $farthest 0] [lindex $farthest 6]]
puts [format "worst setup slack: %.3f ns at %s, register %s %.1f um away" \
    [lindex $worst 6] [lindex $worst 0] [lindex $worst 1] [lindex $worst 5]]
puts [format "worst hold slack at the fast corner: %.3f ns at %s, register %s %.1f um away" \
    [lindex $worst_hold 7] [lindex $worst_hold 0] [lindex $worst_hold 1] [lindex $worst_hold 5]]
if {$failures} {
    puts "FAIL port distance: $failures"
    exit 1
}
puts "PASS port distance"
