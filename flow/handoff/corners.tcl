# Liberty of each sign-off corner, as the flow's settings name them
set corner_libraries {
    slow_1p08V_125C SLOW_LIB_FILES
    typ_1p20V_25C LIB_FILES
    fast_1p32V_m40C FAST_LIB_FILES
}

proc read_corner_libraries {corner {scene ""}} {
    set files $::env([dict get $::corner_libraries $corner])
    if {![llength $files]} {
        error "no Liberty files for $corner"
    }
    foreach file $files {
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}

# Runs a command and stops on any warning or error that it prints.
proc quietly {command} {
    tee -variable messages $command
    set faults [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|not found}]
    if {[llength $faults]} {
        error "[lindex $command 0] [lindex $command end]: [llength $faults] warnings, first: [lindex $faults 0]"
    }
}
