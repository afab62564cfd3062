# Pins of a DEF: a dict of die {x0 y0 x1 y1} and pins {name {direction use
# shapes}}, with each shape as {layer x0 y0 x1 y1} in microns on the die.
proc read_def_pins {path} {
    set file [open $path]
    set units 0
    set die {}
    set pins {}
    set statement ""
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            } elseif {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
                set die [list $x0 $y0 $x1 $y1]
            } elseif {[regexp {^\s*PINS\s+\d+} $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*END PINS} $line]} {
            break
        }
        append statement " " $line
        if {![regexp {;\s*$} $line]} {
            continue
        }
        lappend pins [parse_def_pin $statement]
        set statement ""
    }
    close $file
    if {!$units || ![llength $die] || !$inside} {
        error "$path: no units, die area or PINS section"
    }
    set die [lmap value $die { expr {double($value) / $units} }]
    set scaled {}
    foreach pin $pins {
        lassign $pin name direction use shapes
        set shapes [lmap shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units} }]
        }]
        dict set scaled $name [list $direction $use $shapes]
    }
    return [dict create die $die pins $scaled]
}

# One pin statement; every port of it is placed in orientation N.
proc parse_def_pin {statement} {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
        error "unread pin statement: [string range $statement 0 80]"
    }
    set direction ""
    set use SIGNAL
    regexp {\+\s*DIRECTION\s+(\S+)} $statement -> direction
    regexp {\+\s*USE\s+(\S+)} $statement -> use
    set shapes {}
    foreach port [lrange [split [string map {"+ PORT" \x01} $statement] \x01] 1 end] {
        if {![regexp {\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $port -> x y orient]} {
            error "pin $name has a port that is not placed"
        }
        if {$orient ne "N"} {
            error "pin $name is placed in orientation $orient, which is not read"
        }
        foreach {-> layer x0 y0 x1 y1} [regexp -all -inline {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $port] {
            lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    if {![llength $shapes]} {
        error "pin $name has no shape"
    }
    return [list $name $direction $use $shapes]
}
