# SRAM placement of a layout against the frozen one: every macro of the
# frozen layout stands in the other with the same master, place, orientation
# and status, and the other has no macro more.
#   tclsh checks/macro_placement.tcl FROZEN.def LAYOUT.def

proc macros {def_file} {
    if {$def_file eq "" || ![file readable $def_file]} {
        puts "FAIL macros: cannot read '$def_file'"
        exit 1
    }
    set channel [open $def_file]
    set found [dict create]
    set inside 0
    set ended 0
    set statement ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp {^\s*COMPONENTS\s+\d+\s*;} $line]
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            set ended 1
            break
        }
        append statement " " $line
        if {![regexp {;\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+).*\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                $statement -> instance master status x y orientation]} {
            dict set found $instance [list $master $status $x $y $orientation]
        }
        set statement ""
    }
    close $channel
    if {!$ended} {
        puts "FAIL macros: no complete COMPONENTS section in $def_file"
        exit 1
    }
    return $found
}

lassign $argv frozen_file layout_file
set frozen [macros $frozen_file]
set layout [macros $layout_file]
set failures 0
if {[dict size $frozen] == 0} {
    puts "FAIL macros: no SRAM in $frozen_file"
    exit 1
}
dict for {instance place} $frozen {
    if {![dict exists $layout $instance]} {
        puts "FAIL macros: $instance is missing"
        incr failures
    } elseif {[dict get $layout $instance] ne $place} {
        puts "FAIL macros: $instance is [dict get $layout $instance], frozen $place"
        incr failures
    }
}
dict for {instance place} $layout {
    if {![dict exists $frozen $instance]} {
        puts "FAIL macros: $instance is not in the frozen layout"
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "PASS macros: [dict size $layout] SRAMs as frozen"
