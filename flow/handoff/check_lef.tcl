# usage: tclsh check_lef.tcl LEF DEF WIDTH HEIGHT
source [file join [file dirname [info script]] def_pins.tcl]
lassign $argv lef def width height

# abstract
set file [open $lef]
set macro ""
set size {}
set class ""
set pins {}
set obstructions {}
set pin ""
set layer ""
set section ""
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    } elseif {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> x y]} {
        set size [list $x $y]
    } elseif {[regexp {^CLASS\s+(\S+)} $line -> class]} {
    } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
        set section pin
        dict set pins $pin {direction "" use SIGNAL shapes {}}
    } elseif {$section eq "pin" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
        set section ""
    } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)} $line -> direction]} {
        dict set pins $pin direction $direction
    } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)} $line -> use]} {
        dict set pins $pin use $use
    } elseif {[regexp {^OBS$} $line]} {
        set section obstructions
    } elseif {$section eq "obstructions" && $line eq "END"} {
        set section ""
    } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        set shape [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]]
        if {$section eq "pin"} {
            dict with pins $pin {
                lappend shapes $shape
            }
        } elseif {$section eq "obstructions"} {
            lappend obstructions $shape
        } else {
            error "$lef: a shape outside a pin or the obstructions: $line"
        }
    }
}
close $file

set layout [read_def_pins $def]
set faults {}

# outline
lassign [dict get $layout die] x0 y0 x1 y1
if {$macro ne "rag_guard" || $class ne "BLOCK"} {
    lappend faults "macro '$macro' of class '$class', not a BLOCK rag_guard"
}
if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.0005 || abs([lindex $size 1] - $height) > 0.0005} {
    lappend faults "SIZE is '$size', not $width by $height"
}
if {abs($x1 - $x0 - $width) > 0.0005 || abs($y1 - $y0 - $height) > 0.0005} {
    lappend faults "the layout's die is [expr {$x1 - $x0}] by [expr {$y1 - $y0}], not $width by $height"
}

# pins as the layout places them
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layers_used {}
dict for {name pin} [dict get $layout pins] {
    lassign $pin direction use shapes
    if {![dict exists $pins $name]} {
        lappend faults "$name is missing"
        continue
    }
    set abstract [dict get $pins $name]
    if {[dict get $abstract direction] ne $direction || [dict get $abstract use] ne $use} {
        lappend faults "$name is [dict get $abstract direction] [dict get $abstract use], not $direction $use"
    }
    set expected [lsort [lmap shape $shapes {
        list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] { format %.3f $value }]
    }]]
    if {[lsort [dict get $abstract shapes]] ne $expected} {
        lappend faults "$name has other shapes than in the layout: [lrange [dict get $abstract shapes] 0 1]"
    }
    foreach shape [dict get $abstract shapes] {
        lassign $shape layer left bottom right top
        dict incr layers_used "$use $layer"
        if {$use in {POWER GROUND} ? $layer ne "TopMetal1" : $layer ni $signal_layers} {
            lappend faults "$name has a shape on $layer"
        }
        if {$left < $x0 || $bottom < $y0 || $right > $x1 || $top > $y1} {
            lappend faults "$name leaves the die"
        }
    }
}
dict for {name pin} $pins {
    if {![dict exists $layout pins $name]} {
        lappend faults "$name is not a pin of the layout"
    }
}
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name] || [dict get $pins $name use] ne $use} {
        lappend faults "no $use pin $name"
    }
}

# obstructions
set blocked [lsort -unique [lmap shape $obstructions { lindex $shape 0 }]]
if {$blocked ne $signal_layers} {
    lappend faults "obstructions on '$blocked', not on $signal_layers"
}

foreach fault [lrange $faults 0 19] {
    puts "FAIL  $fault"
}
if {[llength $faults]} {
    puts "$lef: [llength $faults] faults"
    exit 1
}
dict for {key count} $layers_used {
    puts "  [format %5d $count] $key shapes"
}
puts "  obstructions on $blocked"
puts "PASS  $lef: SIZE [join $size " by "], [dict size $pins] pins as in $def"
