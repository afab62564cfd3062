# Instances of banned masters in a layout:
#   tclsh checks/banned_cells.tcl LAYOUT.def BANNED_LIST
lassign $argv def_file banned_file
foreach path [list $def_file $banned_file] {
    if {$path eq "" || ![file readable $path]} {
        puts "FAIL banned: cannot read '$path'"
        exit 1
    }
}

set channel [open $banned_file]
set banned [regexp -all -inline {\S+} [read $channel]]
close $channel
if {[llength $banned] == 0} {
    puts "FAIL banned: $banned_file lists no cell"
    exit 1
}

# components, one statement per instance, which may span lines
set channel [open $def_file]
set declared -1
set statement ""
set masters [dict create]
set components 0
set ended 0
while {[gets $channel line] >= 0} {
    if {$declared < 0} {
        regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> declared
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
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance master]} {
        puts "FAIL banned: unparsed component in $def_file: [string trim $statement]"
        exit 1
    }
    dict incr masters $master
    incr components
    set statement ""
}
close $channel
if {$declared < 0 || !$ended} {
    puts "FAIL banned: no complete COMPONENTS section in $def_file"
    exit 1
}
if {$components != $declared} {
    puts "FAIL banned: $components components read, $declared declared in $def_file"
    exit 1
}

set found 0
foreach master $banned {
    if {[dict exists $masters $master]} {
        puts "FAIL banned: [dict get $masters $master] instances of $master"
        incr found [dict get $masters $master]
    }
}
if {$found > 0} {
    puts "banned: $found instances in all, among $components components of $def_file"
    exit 1
}
puts "PASS banned: none of [llength $banned] banned masters among $components components of $def_file"
