# Keys of the open-items list (PENDING, the first word of each row). A check
# that misses on a listed key reports it and passes; any other miss fails.
proc pending_keys {} {
    set keys {}
    if {[info exists ::env(PENDING)] && $::env(PENDING) ne ""} {
        if {![file readable $::env(PENDING)]} {
            puts "FAIL pending: cannot read $::env(PENDING)"
            exit 1
        }
        set file [open $::env(PENDING)]
        foreach line [split [read $file] \n] {
            if {[regexp {^([^#\s]\S*)} $line -> key]} {
                lappend keys $key
            }
        }
        close $file
    }
    return $keys
}
